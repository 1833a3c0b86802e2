rru_top fourth repair round: clock repeaters at three port registers (rejected)
===============================================================================

A try at the clock slew miss of the three port registers, on the third
round's layout: ``make -o top-eco3 top-eco4`` (``flow/eco_round4.tcl``,
``flow/eco4.mk``), 8 threads, into ``build/flow/rru_top/eco4``. The stage ran
in one go, in 57 minutes (48 of them in detailed routing). Its result is **not** taken: it broke hold and port
skew. The final layout stays the third round's (``runs/rru_top_eco3.rst``),
and ``make signoff`` does not run this stage.

Idea
----

The three registers hang at the far end of long clock nets behind the tree's
wire buffers: sign-off read their clock slew at TT at 221, 210 and 109 ps
against 60 ps, while port skew passed with them at its late end (45.05 ps at
FF against 45.45 ps). The round takes each register off its net and drives it
from a chain of BUFx12f (SLVT) repeaters that starts a segment away from the
net's driver, no wire longer than 90 um. The expectation was a sharper and
somewhat earlier clock, since the register's long stub leaves the net.

.. code-block:: text

   eco: 3 register clock pins of clk over 70.0 ps at the slow corner
   eco: extracted, before: 4279 register clock pins of clk, mean latency at slow 626.7 ps
   eco: extracted, before: u_dispatch.g_stage[3].u_stage.skid_data[80]$_DFF_P_/CLK latency 655.9 ps (+29.2 from the mean), slew 224.1 ps
   eco: extracted, before: u_dispatch.g_stage[0].u_stage.skid_data[6]$_DFF_P_/CLK latency 647.0 ps (+20.3 from the mean), slew 216.2 ps
   eco: extracted, before: u_dispatch.g_stage[2].u_stage.out_data[110]$_DFFE_PP_/CLK latency 649.4 ps (+22.7 from the mean), slew 111.0 ps
   eco: u_dispatch.g_stage[3].u_stage.skid_data[80]$_DFF_P_/CLK on net7392, 215.3 um from its driver wire7393: 2 repeaters
   eco: u_dispatch.g_stage[0].u_stage.skid_data[6]$_DFF_P_/CLK on net7390, 135.1 um from its driver wire7391: 1 repeaters
   eco: u_dispatch.g_stage[2].u_stage.out_data[110]$_DFFE_PP_/CLK on net7387, 54.1 um from its driver wire7388: 1 repeaters
   eco: eco_repeater_0 legalised 31.5 um from where it was put
   eco: eco_repeater_1 legalised 20.4 um from where it was put

A dry run (``ECO_DRY_RUN=1``, stopped before the detailed route) had read
the global route's estimates for every net: they put the two worst
registers 58 ps earlier than the extraction did before any change, so they
could not judge the change, and the round was judged on the routed and
extracted result instead.

Result
------

The detailed route went from 293 violations after its first pass to 153,
138 and 0 after its fourth, in 48 minutes. The flow's final report reads setup -9.7 ps at the slow
corner and hold -19.6 ps at the fast one (third round: +1.3 ps and +0.8 ps).
Read in mode func with the stage's extraction and sign-off's timing inputs
(one corner a session, an analysis script then outside the repository, whose
loader is now ``scripts/analysis/signoff_session.tcl``). The
figures before are sign-off's on the second round's layout, whose clock nets
the third round did not change:

.. code-block:: text

   register                  slew at TT (ps)   FF arrival, mean of early and late (ps)
   skid_data[80] (stage 3)   221.3 -> 19.4     411
   skid_data[6]  (stage 0)   209.8 -> 29.4     415 -> 439 (sign-off's mean 370, limit 45.45 from it)
   out_data[110] (stage 2)   108.6 -> 12.7     409

   hold FF: 40 endpoints miss, -424.5 ps in all, worst -19.6 ps at u_dispatch.g_stage[0].u_stage.out_data[103]/D
     capture clock: wire7391/Y -> clkbuf_leaf_5_top_clk_regs/Y  98.6 ps (third round) -> 124.7 ps

The slew limit is met, but the repeaters made the registers later rather
than earlier (the stubs' wire delay was smaller than a repeater's), and
``skid_data[6]`` now breaks port skew. The round also dropped and routed
again the whole of each register's old clock net. ``net7390`` drives twelve
leaf buffers of dispatch stage 0; routed again, its wire to
``clkbuf_leaf_5`` grew and that leaf's clock came 26 ps later, which broke
hold on the registers that it clocks.

What it shows
-------------

- At those registers, sharp slew costs latency: a repeater adds more delay
  than the stub's wire took. Both limits at once need the registers on
  leaves that the tree builds for them, that is, a tree built with those
  registers in mind (a new top build from CTS), as the pending row says.
- A repair on a routed top must not route a clock net with many loads again
  whole: only the new nets and the changed net's new branch should be
  routed, with the rest of its wire kept.
