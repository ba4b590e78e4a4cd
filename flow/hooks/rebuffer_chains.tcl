# Rebuffer chains: repair_timing can string long chains of single rebuffer
# cells on a path and still miss on it. After the tree of 8850f6d one such
# chain of 55 sg13g2_buf_1 in u_aset/g_mac[3].u_mac carried the worst func
# path (-2.192 ns at the slow corner, one corner a session).
namespace eval rebuffer_chains {
  proc driver {inst} {
    set input [[$inst findITerm A] getNet]
    if {$input eq "NULL"} { return "" }
    foreach iterm [$input getITerms] {
      if {[$iterm isOutputSignal] && [string match *rebuffer* [[$iterm getInst] getName]]} {
        return [$iterm getInst]
      }
    }
    return ""
  }

  # Names of the rebuffer cells in chains longer than min_length
  proc members {block min_length} {
    set chained {}
    foreach inst [$block getInsts] {
      if {![string match *rebuffer* [$inst getName]]} continue
      set chain [list $inst]
      while {[set up [driver [lindex $chain end]]] ne "" && [llength $chain] < 1000} {
        lappend chain $up
      }
      if {[llength $chain] > $min_length} {
        foreach member $chain { dict set chained [$member getName] 1 }
      }
    }
    return [dict keys $chained]
  }

  # Takes one buffer out by odb: its loads move to its input net. A buffer
  # that drives a port stays.
  proc bypass {inst} {
    set input_pin [$inst findITerm A]
    set output_pin [$inst findITerm X]
    if {$input_pin eq "NULL" || $output_pin eq "NULL"} { return 0 }
    set input [$input_pin getNet]
    set output [$output_pin getNet]
    if {$input eq "NULL" || $output eq "NULL" || [llength [$output getBTerms]]} { return 0 }
    set loads {}
    foreach iterm [$output getITerms] {
      if {$iterm ne $output_pin} { lappend loads $iterm }
    }
    $input_pin disconnect
    $output_pin disconnect
    foreach iterm $loads {
      $iterm disconnect
      $iterm connect $input
    }
    odb::dbInst_destroy $inst
    odb::dbNet_destroy $output
    return 1
  }

  # Takes the chains out. The resizer's remove_buffers kept 289 of the 299
  # chained cells of 8850f6d, so the cells are bypassed by odb.
  proc remove {block min_length} {
    set names [members $block $min_length]
    set removed 0
    foreach name $names {
      incr removed [bypass [$block findInst $name]]
    }
    puts "rebuffer chains: $removed of [llength $names] cells in chains longer than $min_length taken out"
    return $removed
  }
}
