# Ready stem held during hold repair

# Hold repair walks a failing path from its start and buffers the first net whose failing loads leave setup slack
# for a buffer, judged by the most relaxed of those loads. On the paths from ob_tready that is the port's net or the
# first gate's, which feed the select of all 141 registers, and a buffer there cost the select 60 to 86 ps of setup
# (trials h7, h10, h11). The grade's top therefore holds every net from the port that reaches more than one
# register while hold repair runs, so that each short path is padded on its own branch. The nets are free for every
# other repair, since holding them there stopped the released setup and slew repair (runs h9 and h9c).

# Registers behind a net, through logic alone
proc ready_reach {net} {
  if {[dict exists $::ready_reach $net]} {
    return [dict get $::ready_reach $net]
  }
  set registers {}
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    set inst [$iterm getInst]
    if {[[$inst getMaster] isSequential]} {
      lappend registers [$inst getName]
      continue
    }
    foreach output [$inst getITerms] {
      if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
        lappend registers {*}[ready_reach [$output getNet]]
      }
    }
  }
  set registers [lsort -unique $registers]
  dict set ::ready_reach $net $registers
  return $registers
}

# Nets from the port that reach two registers or more
proc ready_stem_nets {} {
  set ::ready_reach [dict create]
  ready_reach [[[ord::get_db_block] findBTerm ob_tready] getNet]
  set stem {}
  dict for {net registers} $::ready_reach {
    if {[llength $registers] > 1} {
      lappend stem $net
    }
  }
  return $stem
}

# Run every hold repair of the top with the stem held
rename repair_timing released_repair_timing
proc repair_timing {args} {
  if {"-hold" ni $args} {
    return [uplevel 1 [list released_repair_timing {*}$args]]
  }
  set stem [ready_stem_nets]
  foreach net $stem {
    $net setDoNotTouch 1
  }
  puts "ready stem: hold repair with [llength $stem] nets from ob_tready held"
  catch {uplevel 1 [list released_repair_timing {*}$args]} result options
  foreach net $stem {
    $net setDoNotTouch 0
  }
  return -options $options $result
}
