# TIMING ON EXTRACTED PARASITICS
# The stock report reads the SPEF once, which leaves the fast corner on the
# slow corner's annotation, so each corner reads it again here.
foreach corner {slow fast} {
  read_spef -corner $corner $::env(RESULTS_DIR)/6_final.spef
}

set report [open $::env(REPORTS_DIR)/6_final_timing.rpt w]
foreach corner {slow fast} {
  puts $report [format "%-5s setup wns %7.1f ps  tns %9.1f ps  hold wns %7.1f ps  tns %9.1f ps" $corner \
    [worst_slack -corner $corner -max] [total_negative_slack -corner $corner -max] \
    [worst_slack -corner $corner -min] [total_negative_slack -corner $corner -min]]
}

# CLOCK PINS
# Every pin on a clock net: tree buffers, gates, flops and banks.
set worst_slew 0.0
set worst_pin ""
foreach net [[ord::get_db_block] getNets] {
  if {[$net getSigType] ne "CLOCK"} {
    continue
  }
  foreach term [$net getITerms] {
    set pin [sta::find_pin [$term getName]]
    if {$pin eq "NULL" || $pin eq ""} {
      continue
    }
    set slew [get_property $pin slew_max]
    if {$slew > $worst_slew} {
      set worst_slew $slew
      set worst_pin [get_full_name $pin]
    }
  }
}
puts $report [format "clock pin slew at most %.1f ps, slow corner, at %s" $worst_slew $worst_pin]
close $report
utl::info FLW 960 "final timing written to $::env(REPORTS_DIR)/6_final_timing.rpt"
