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

  # Takes the chains out; remove_buffers with no names would strip every
  # buffer, the clock tree too, so it runs only with a list.
  proc remove {block min_length} {
    set names [members $block $min_length]
    puts "rebuffer chains: [llength $names] cells in chains longer than $min_length"
    if {[llength $names]} {
      remove_buffers {*}$names
    }
    return [llength $names]
  }
}
