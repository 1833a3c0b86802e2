// Testbench package
package rru_tb_pkg;

  localparam int LINKS = 4;
  localparam int TAGS = 128;
  localparam int NODES = 5;
  localparam int ATOMIC_SLOTS = 32;
  localparam int VECTOR_WORDS = 1 << 15;

  // vector records, bits 127:124 of a record's first word
  localparam logic [3:0] RECORD_REQUEST = 4'h1;
  localparam logic [3:0] RECORD_COUNTERS = 4'h2;
  localparam logic [3:0] RECORD_EPOCH_END = 4'h3;
  localparam logic [3:0] RECORD_GOLDEN = 4'h4;
  localparam logic [3:0] RECORD_HEADER = 4'h5;
  localparam logic [3:0] RECORD_LENGTH_COUNTERS = 4'h6;
  localparam logic [3:0] RECORD_PAUSE = 4'h7;
  localparam logic [3:0] RECORD_BARRIER = 4'h8;
  localparam logic [3:0] RECORD_RATE = 4'h9;
  localparam logic [3:0] RECORD_FILE_END = 4'hF;

  // ordering checks made when a request reaches its link
  localparam int CHECK_AFTER_DONE = 1;
  localparam int CHECK_BEFORE_RELEASE = 2;
  localparam int CHECK_BEFORE_DONE = 3;

  // ready patterns
  localparam int READY_ALWAYS = 0;
  localparam int READY_RANDOM = 1;
  localparam int READY_TOGGLE = 2;

  // registers
  localparam logic [7:0] REGISTER_ID = 8'h00;
  localparam logic [7:0] REGISTER_CONTROL = 8'h01;
  localparam logic [7:0] REGISTER_STATUS = 8'h02;
  localparam logic [7:0] REGISTER_FAIL_MAP = 8'h03;
  localparam logic [7:0] REGISTER_COUNT_A = 8'h04;
  localparam logic [7:0] REGISTER_COUNT_B = 8'h05;
  localparam logic [1:0] RING_EMPTY = 2'd0;
  localparam logic [1:0] RING_READ = 2'd1;
  localparam logic [1:0] RING_WRITE = 2'd2;
  localparam logic [1:0] RING_REPLY = 2'd3;

  typedef struct packed {
    logic [63:0] operand;
    logic [7:0]  source;
    logic [15:0] flow;
    logic [33:0] address;
    logic [1:0]  length;
    logic [3:0]  opcode;
  } request_t;

  typedef struct packed {
    logic [3:0]  kind;
    logic [11:0] unused_high;
    logic [15:0] index;
    logic [15:0] reference_2;
    logic [15:0] reference_1;
    logic [3:0]  check_2;
    logic [3:0]  check_1;
    logic [15:0] gap;
    logic [15:0] delay;
    logic [7:0]  candidates;
    logic [1:0]  unused_low;
    logic [1:0]  flits;
    logic        length_error;
    logic        listed;
    logic        unused_bit;
    logic        stale_duplicate;
    logic        stale_after;
    logic [1:0]  wrong_length;
    logic        wrong;
    logic [1:0]  status;
    logic [1:0]  link;
  } meta_t;

  typedef struct packed {
    logic [3:0]   kind;
    logic [31:0]  request;
    logic [127:0] first;
    logic [127:0] second;
  } item_t;

  typedef struct packed {
    request_t    data;
    meta_t       meta;
    logic [31:0] candidates;
    logic [31:0] epoch_first;
  } entry_t;

  // run settings
  real period_ns = 0.909;
  real drive_skew_ns = 0.2;
  string test_name = "";

  // vectors, as parsed
  logic [127:0] vectors [VECTOR_WORDS];
  entry_t entries [$];
  item_t items [$];

  // time
  longint cycle = 0;
  longint core_fall = -1;
  longint core_rise = -1000;
  longint ring_cycle = 0;
  longint ring_fall = -1;
  longint ring_rise = -1000;

  // scoreboard, reset with each epoch
  int link_order [LINKS][$];
  int headers [LINKS];
  int released [LINKS];
  int stale_pending [LINKS];
  int stale_extra [LINKS];
  int atomics_open = 0;
  int atomics_peak = 0;
  longint header_edge [int];
  longint done_edge [int];
  longint first_release_edge [int];
  longint last_release_edge [int];
  logic [127:0] sent_flits [int];
  int answer_seen [int];

  // link models and clients
  int delay_min [LINKS];
  int delay_max [LINKS];
  int gap_percent = 0;
  bit link_hold [LINKS];
  int link_allow [LINKS];
  bit inject_stale [LINKS];
  int stale_flood [LINKS];
  int client_ready_mode = READY_ALWAYS;
  int client_ready_percent = 100;
  int link_ready_mode = READY_ALWAYS;
  int link_ready_percent = 100;
  int fabric_idle_percent = 0;
  bit bist_window = 0;
  bit expect_closed = 0;
  int backlog_due [LINKS];

  // throughput window
  longint window_start = -1;
  longint window_end = -1;
  int window_flits [LINKS];
  int window_offered [LINKS];

  // atomic rate that the model expects
  bit rate_check = 0;
  real rate_expected = 0.0;
  int rate_round_trip = 0;
  real rate_tolerance_percent = 0.0;
  int rate_slots = 0;
  int rate_hold_cycles = 0;

  // results
  int error_count = 0;
  int ordering_checks = 0;
  int latency_checks = 0;
  int responses_checked = 0;
  int free_answers = 0;

  function automatic void fail(string message);
    error_count++;
    $display("ERROR %0t ns cycle %0d: %s", $realtime, cycle, message);
    if (error_count >= 10) begin
      $display("too many errors, stopping");
      $display("BENCH FAIL");
      $finish;
    end
  endfunction

  // xorshift, so that every process draws its own repeatable sequence
  function automatic logic [31:0] next_random(ref logic [31:0] state);
    state ^= state << 13;
    state ^= state >> 17;
    state ^= state << 5;
    return state;
  endfunction

  function automatic int random_range(ref logic [31:0] state, input int low, input int high);
    return low + int'(next_random(state) % 32'(high - low + 1));
  endfunction

  function automatic bit random_percent(ref logic [31:0] state, input int percent);
    return int'(next_random(state) % 32'd100) < percent;
  endfunction

  function automatic logic next_ready(int mode, int percent, logic current, ref logic [31:0] state);
    case (mode)
      READY_ALWAYS: return 1'b1;
      READY_TOGGLE: return !current;
      default: return random_percent(state, percent);
    endcase
  endfunction

  // reset windows: outputs are low from the third edge after the pin falls until the third after it rises
  function automatic bit core_quiet(longint now);
    return now >= core_fall + 4 && !(core_rise > core_fall && now > core_rise + 3);
  endfunction

  function automatic bit core_disturbed(longint now);
    return now >= core_fall + 1 && !(core_rise > core_fall && now > core_rise + 8);
  endfunction

  function automatic bit ring_quiet(longint now);
    return now >= ring_fall + 4 && !(ring_rise > ring_fall && now > ring_rise + 3);
  endfunction

  // cube memory, whose initial content is a function of the word address
  logic [63:0] memory [logic [30:0]];

  function automatic logic [63:0] initial_word(logic [30:0] word_index);
    return (64'(word_index) + 64'd1) * 64'h9E3779B97F4A7C15;
  endfunction

  function automatic logic [63:0] load_word(logic [30:0] word_index);
    if (memory.exists(word_index)) begin
      return memory[word_index];
    end
    return initial_word(word_index);
  endfunction

  function automatic logic [127:0] read_flit(logic [33:0] address, bit initial_content);
    logic [127:0] flit;
    logic [33:0] byte_address;
    logic [63:0] word;
    for (int b = 0; b < 16; b++) begin
      byte_address = address + 34'(b);
      word = initial_content ? initial_word(byte_address[33:3]) : load_word(byte_address[33:3]);
      flit[8 * b +: 8] = word[8 * byte_address[2:0] +: 8];
    end
    return flit;
  endfunction

  function automatic int flit_count(int id);
    return int'(entries[id].data.length) + 1;
  endfunction

  function automatic bit is_atomic(int id);
    return entries[id].data.opcode >= 4'd8;
  endfunction

  function automatic int reference_id(int id, logic [15:0] reference);
    return int'(entries[id].epoch_first) + int'(reference);
  endfunction

  function automatic void clear_scoreboard();
    for (int link = 0; link < LINKS; link++) begin
      link_order[link].delete();
      headers[link] = 0;
      released[link] = 0;
      stale_pending[link] = 0;
      stale_extra[link] = 0;
    end
    atomics_open = 0;
  endfunction

  function automatic bit drained();
    for (int link = 0; link < LINKS; link++) begin
      if (released[link] != link_order[link].size() || stale_pending[link] != 0) begin
        return 0;
      end
    end
    return 1;
  endfunction

  function automatic string describe(int id);
    string kind;
    kind = "read";
    if (is_atomic(id)) begin
      kind = "atomic";
    end
    return $sformatf("request %0d (epoch index %0d, %s %h x%0d, link %0d)", id, entries[id].meta.index, kind,
                     entries[id].data.address, flit_count(id), entries[id].meta.link);
  endfunction

  // Parse the vector file into requests and stream items.
  function automatic void parse_vectors(string path);
    int position;
    int epoch_first;
    logic [127:0] word;
    meta_t meta;
    item_t item;
    entry_t entry;
    int answers;
    for (int index = 0; index < VECTOR_WORDS; index++) begin
      vectors[index] = '0;
    end
    $readmemh(path, vectors);
    if (vectors[0][127:124] != RECORD_HEADER || vectors[0][47:32] != 16'd1) begin
      fail($sformatf("%s is not a version 1 vector file", path));
      return;
    end
    if (vectors[0][31:0] > VECTOR_WORDS) begin
      fail($sformatf("%s has %0d words, more than the bench holds", path, vectors[0][31:0]));
      return;
    end
    position = 1;
    epoch_first = 0;
    forever begin
      word = vectors[position];
      item = '0;
      item.kind = word[127:124];
      case (word[127:124])
        RECORD_GOLDEN: begin
          if (initial_word(word[97:67]) != word[63:0]) begin
            fail($sformatf("initial word at %h is %h in the bench and %h in the model", word[97:64],
                           initial_word(word[97:67]), word[63:0]));
          end
          position++;
          continue;
        end
        RECORD_RATE: begin
          rate_check = 1;
          rate_expected = real'(word[31:0]) / 1.0e6;
          rate_round_trip = int'(word[47:32]);
          rate_tolerance_percent = real'(word[63:48]) / 10.0;
          rate_slots = int'(word[79:64]);
          rate_hold_cycles = int'(word[95:80]);
          if (rate_slots != ATOMIC_SLOTS) begin
            fail($sformatf("the model has %0d atomic slots and the bench %0d", rate_slots, ATOMIC_SLOTS));
          end
          position++;
          continue;
        end
        RECORD_REQUEST: begin
          meta = meta_t'(word);
          entry.meta = meta;
          entry.data = request_t'(vectors[position + 1]);
          entry.candidates = 32'(position + 2);
          entry.epoch_first = 32'(epoch_first);
          if (32'(meta.index) != 32'(entries.size() - epoch_first)) begin
            fail($sformatf("vector request %0d is out of order", meta.index));
          end
          item.request = 32'(entries.size());
          entries.push_back(entry);
          answers = meta.listed ? int'(meta.candidates) * (int'(meta.flits) + 1) : 0;
          position += 2 + answers;
        end
        RECORD_COUNTERS: begin
          item.first = word;
          item.second = vectors[position + 1];
          position += 2;
        end
        RECORD_EPOCH_END: begin
          epoch_first = entries.size();
          position++;
        end
        RECORD_PAUSE, RECORD_BARRIER: begin
          position++;
        end
        RECORD_FILE_END: begin
          break;
        end
        default: begin
          fail($sformatf("unknown vector record %h at word %0d", word[127:124], position));
          return;
        end
      endcase
      items.push_back(item);
      if (position >= VECTOR_WORDS) begin
        fail("vector file has no end record");
        return;
      end
    end
    $display("vectors %s: %0d requests, %0d items", path, entries.size(), items.size());
  endfunction

  // Expected flit k of a response, answer `answer` of the model's list.
  function automatic logic [127:0] expected_flit(int id, int answer, int flit);
    meta_t meta;
    meta = entries[id].meta;
    if (!meta.listed) begin
      return read_flit(entries[id].data.address + 34'(16 * flit), 1);
    end
    return vectors[int'(entries[id].candidates) + answer * (int'(meta.flits) + 1) + flit];
  endfunction

  function automatic int answer_count(int id);
    return entries[id].meta.listed ? int'(entries[id].meta.candidates) : 1;
  endfunction

endpackage
