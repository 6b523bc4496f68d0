#==============================================================================
# scan_listing.tcl  Scan chains as the database connects them
#==============================================================================

read_db $::env(LISTING_ODB)
set block [ord::get_db_block]

# The scan input that a net reaches through buffers and delay cells, or the
# chain's output buffer
proc scan_next {net} {
  set work [list $net]
  while {[llength $work] > 0} {
    set net [lindex $work 0]
    set work [lrange $work 1 end]
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      set pin [[$iterm getMTerm] getName]
      if {$pin eq "SI"} {
        return $inst
      }
      if {[string match scan_out_buffer_* [$inst getName]]} {
        return $inst
      }
      if {[regexp {^(BUF|HB|INV)} [[$inst getMaster] getName]] && $pin eq "A"} {
        foreach output [$inst getITerms] {
          if {[$output isOutputSignal]} {
            lappend work [$output getNet]
          }
        }
      }
    }
  }
  return ""
}

set listing [open $::env(LISTING_FILE) w]
set total 0
for {set chain 0} {[$block findBTerm "scan_in\[$chain\]"] ne "NULL"} {incr chain} {
  set net [[$block findBTerm "scan_in\[$chain\]"] getNet]
  set position 0
  while {1} {
    set inst [scan_next $net]
    if {$inst eq ""} {
      utl::error FLW 980 "Scan chain $chain breaks after position $position."
    }
    if {[string match scan_out_buffer_* [$inst getName]]} {
      if {[$inst getName] ne "scan_out_buffer_$chain"} {
        utl::error FLW 981 "Scan chain $chain ends on [$inst getName]."
      }
      break
    }
    puts $listing "$chain $position [$inst getName]"
    incr position
    if {$position > 100000} {
      utl::error FLW 982 "Scan chain $chain does not end."
    }
    set net [[$inst findITerm QN] getNet]
  }
  puts [format "Scan: chain %2d, %5d flip-flops" $chain $position]
  incr total $position
}
close $listing
puts "Scan: $chain chains, $total flip-flops"
