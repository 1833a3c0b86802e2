# Power grid of the rru_top level

add_global_connection -net VDD -inst_pattern {.*} -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern {.*} -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# Rails on M1 and M2 with via stacks straight up to the M7 straps, and wide
# supply-only M8 and M9 under the bumps. The top draws no strap on M3 to M6, so
# that M6 over the partitions stays free for the request buses. M8 and M9 are
# 1.8 um wide, under the deck's 2 um maximum and the 1.805 um two-cut rule, at
# the 1 um spacing of wide wires, because their sheet resistance between the
# bumps is most of the top's drop. M7 straps 2.7 um apart over the whole die
# took so many tracks that placement lost 90 ps of setup to routability
# spreading, so the core grid keeps them 5.4 um apart.
define_pdn_grid -name core -voltage_domains CORE -pins M9
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M7 -width 0.544 -spacing 0.256 -pitch 5.4 -offset 1.0
add_pdn_stripe -grid core -layer M8 -width 1.8 -spacing 1.0 -pitch 5.6 -offset 1.0
add_pdn_stripe -grid core -layer M9 -width 1.8 -spacing 1.0 -pitch 5.6 -offset 1.0
add_pdn_connect -grid core -layers {M1 M2}
# The stacks from the rails to the M7 straps keep their cuts 78 nm apart, since
# pdngen's default array put the V6 cuts 34 nm apart where the deck wants 45
# (V6.S.1-2-3, 38,223 markers on the first routed top).
add_pdn_connect -grid core -layers {M2 M7} -cut_pitch 0.078

# Space the cuts above M6, because pdngen's default arrays break the deck's V6 and V8 spacing (V6.S.1-2-3 between M6 and M7).
add_pdn_connect -grid core -layers {M7 M8} -cut_pitch 0.078
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch 0.114

# Sort the hard instances into partitions and SRAMs
set partition_masters {}
set sram_masters {}
foreach inst [find_macros] {
  set name [[$inst getMaster] getName]
  if { $name eq "rru_link" } {
    lappend partition_masters $name
  } else {
    lappend sram_masters $name
  }
}

# Partitions: their M6 supply pins join M7 straps 2.7 um apart, which carry each
# partition's current up to M8. The finer pitch stays over the partitions, where
# the top places no cells, so that the region keeps its M7 tracks.
define_pdn_grid -name partition -macro -cells [lsort -unique $partition_masters] -voltage_domains CORE
add_pdn_stripe -grid partition -layer M7 -width 0.544 -spacing 0.256 -pitch 2.7 -offset 2.7
add_pdn_connect -grid partition -layers {M6 M7} -cut_pitch {0.34 0.08}
add_pdn_connect -grid partition -layers {M7 M8} -cut_pitch 0.078

# Queue SRAMs: their M4 supply bars join the M7 straps that cross them, with
# the V6 cuts spaced as in the core grid
define_pdn_grid -name sram -macro -cells [lsort -unique $sram_masters] -voltage_domains CORE \
  -halo {2.0 2.0 2.0 2.0}
add_pdn_connect -grid sram -layers {M4 M7} -cut_pitch 0.078
