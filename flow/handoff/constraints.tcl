# One mode's constraints of a routed level, written out with numbers only

# All three corners are loaded, so that the reference pin of the budgets is
# the register nearest the mean clock arrival at each of them.
set corners {slow typical fast}
define_corners {*}$corners
foreach corner $corners {
  foreach lib $::env(HANDOFF_${corner}_LIBS) {
    read_liberty -corner $corner $lib
  }
}
read_db $::env(HANDOFF_ODB)
foreach corner $corners {
  read_spef -corner $corner $::env(HANDOFF_PARASITICS)_$corner.spef
}

set ::clock_tree_built 1
read_sdc $::env(HANDOFF_SDC)
set_propagated_clock [all_clocks]
write_sdc -digits 2 $::env(HANDOFF_OUT)

set channel [open $::env(HANDOFF_OUT)]
set body [read $channel]
close $channel

# The SRAM views are read once a corner, so their derates come out once for
# each copy. A repeated command sets nothing new and is dropped.
set seen {}
set kept {}
foreach line [split $body "\n"] {
  if {[string index $line 0] ni {"" "#"}} {
    if {[dict exists $seen $line]} {
      continue
    }
    dict set seen $line 1
  }
  lappend kept $line
}
set body [join $kept "\n"]

# With a library for each corner loaded, the driver cell comes out qualified
# by the slow one, which a session at another corner can't find. The cell
# alone is what the mode's constraints give.
regsub -all -line {^(set_driving_cell) -library \S+} $body {\1} body

# clock arrivals
# Each budget counts from the clock's arrival at its reference pin, taken
# midway between the early and late arrival, as in sign-off.
set header [list \
  "$::env(HANDOFF_LEVEL), $::env(HANDOFF_MODE) mode, from the routed database (times in ps, loads in fF)" \
  "" \
  "Clocks are propagated. Port delays count from the clock arrival at the" \
  "register named by -reference_pin, midway between early and late. That" \
  "register is the one nearest the mean arrival over the clock's registers" \
  "at the three corners together."]
set references {}
foreach {match clock pin} [regexp -all -inline -line -- \
    {-clock \[get_clocks \{([^\}]+)\}\].*-reference_pin \[get_pins \{([^\}]+)\}\]} $body] {
  dict set references $clock $pin
}
if {[dict size $references] == 0} {
  error "no port delay of $::env(HANDOFF_OUT) names a reference pin"
}
dict for {clock pin} $references {
  lappend header "" "$clock, reference pin $pin:"
  foreach corner $corners {
    with_output_to_variable text [list report_arrival -scene $corner -digits 3 $pin]
    if {![regexp "\\($clock \\^\\) r (\[-0-9.\]+):(\[-0-9.\]+)" $text -> early late]} {
      error "no rising arrival of $clock at $pin at the $corner corner"
    }
    lappend header [format "  %-8s arrival %7.1f, mean over the registers %7.1f" \
      $corner [expr {($early + $late) / 2}] [mean_clock_arrival $clock $corner]]
  }
}

set channel [open $::env(HANDOFF_OUT) w]
foreach line $header {
  puts $channel [string trimright "# $line"]
}
puts $channel ""
puts -nonewline $channel $body
close $channel
