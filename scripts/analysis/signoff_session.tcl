# Sign-off timing session

# Take the libraries, layout, parasitics and constraints that sign-off's own
# run read for one mode and corner, from the sta.tcl in its timing folder, so
# that a diagnosis reads the same numbers as the check.
set folder $::env(SIGNOFF_TIMING)
if { ![file isfile $folder/sta.tcl] } {
  error "no sign-off timing session in $folder: run signoff first"
}
namespace eval ::so {}
set handle [open $folder/sta.tcl]
set text [read $handle]
close $handle
foreach line [split $text \n] {
  if { [regexp {^set ::so::(libs|odb|spef|sdc|vars|root|helper) } $line] } {
    eval $line
  }
}
foreach name {libs odb spef sdc vars helper} {
  if { ![info exists ::so::$name] } {
    error "sign-off's $folder/sta.tcl sets no ::so::$name"
  }
}

# Read the design as sign-off did
suppress_message STA 1212
foreach library $::so::libs {
  read_liberty $library
}
read_db $::so::odb
sta::set_path_divider [lindex [exec grep -m1 DIVIDER $::so::spef] 1]
read_spef $::so::spef
sta::set_path_divider /
source $::so::helper
set ::clock_tree_built 1
dict for {name value} $::so::vars {
  set ::$name $value
  set ::env($name) $value
}
foreach file $::so::sdc {
  source $file
}
foreach clock [all_clocks] {
  if { ![$clock is_virtual] } {
    set_propagated_clock $clock
  }
}
puts "analysis: read [file tail $::so::odb] with sign-off's inputs from $folder"
