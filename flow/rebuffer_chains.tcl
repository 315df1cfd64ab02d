# Setup repair strings minimum-size rebuffer cells into chains, one of 27
# cells and 3.5 ns on an interpolator path at the top. Chains are taken out
# and their paths repaired again by sizing alone.
proc remove_rebuffer_chains {} {
  set chained {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {![string match *rebuffer* [$inst getName]]} continue
    set loads {}
    foreach iterm [[[$inst findITerm X] getNet] getITerms] {
      if {[$iterm isInputSignal]} {
        lappend loads [[$iterm getInst] getName]
      }
    }
    if {[llength $loads] == 1 && [string match *rebuffer* [lindex $loads 0]]} {
      lappend chained [$inst getName] [lindex $loads 0]
    }
  }
  set chained [lsort -unique $chained]
  utl::info FLW 810 "removing [llength $chained] chained rebuffer cells"
  if {[llength $chained] == 0} {
    return
  }
  remove_buffers {*}$chained
  estimate_parasitics -placement
  repair_timing_helper -setup -skip_buffering
}
