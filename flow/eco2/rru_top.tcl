# Buffers for nets of the top's second-round routing violations (flow/eco_reroute.tcl)

# The second round took out the first round's slew buffers on two scan nets
# from wire buffers under u_link1 to u_link0's scan inputs on its west edge
# (net8479 to scan_in[3], net8473 to scan_in[6]). Routed again whole, both
# nets crossed u_link0 on M6 and M7, where its obstructions are, and kept 161
# violations after 64 passes. The first round had split each net where its
# slew buffer sat, in the channel east of u_link0, and that layout routed
# clean; only the buffer's input, 150 um of M2 and M3 from the wire buffer,
# was over the slew limit (339 ps). Each net is now split there again and
# once more halfway along the bottom strip, from the load back to the driver:
# {x y} places in um, the first nearest the load.
set eco_split_nets {
  net8479 {{182.3 33.9} {244.0 4.5}}
  net8473 {{182.3 34.2} {244.0 4.2}}
}
set eco_split_master BUFx6f_ASAP7_75t_L
