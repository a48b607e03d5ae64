# Slice station query

# Slice pins of each station bus, by direction
set station_buses {
  lane {input {pt_*}}
  {drain request} {input {dr_valid dr_label* dr_beat*}}
  {drain data} {output {dr_data*}}
  reset {input {rst_n}}
}

# Follow a net through inverters and buffers to the flip-flops that drive it or that it drives
proc is_register {inst} {
  return [string match SDF* [[$inst getMaster] getName]]
}
proc is_repeater {inst} {
  return [regexp {^(INV|BUF)} [[$inst getMaster] getName]]
}
proc driving_registers {net depth} {
  foreach iterm [$net getITerms] {
    if {![$iterm isOutputSignal]} continue
    set inst [$iterm getInst]
    if {[is_register $inst]} {
      return [list $inst]
    }
    if {$depth > 0 && [is_repeater $inst]} {
      return [driving_registers [[$inst findITerm A] getNet] [expr {$depth - 1}]]
    }
  }
  return {}
}
# A register with a synchronous reset takes its D pin from an AND gate with the reset, as the drain data valid
# station does, so an AND2 that leads to a single register is followed too
proc loaded_registers {net depth} {
  set found {}
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    set inst [$iterm getInst]
    if {[is_register $inst] && [[$iterm getMTerm] getName] eq "D"} {
      lappend found $inst
    } elseif {$depth > 0 && [is_repeater $inst]} {
      lappend found {*}[loaded_registers [[$inst findITerm Y] getNet] [expr {$depth - 1}]]
    } elseif {$depth > 0 && [string match AND2* [[$inst getMaster] getName]]} {
      set behind [loaded_registers [[$inst findITerm Y] getNet] 1]
      if {[llength $behind] == 1} {
        lappend found {*}$behind
      }
    }
  }
  return $found
}

# Station registers of every slice, each as an entry of register, pin x, pin y and bus. The query follows the nets
# from the slice pins, so it finds the stations under any name that synthesis gives them. Before repair every pin
# must lead to exactly one register, and the placement's call stops otherwise; after repair a pin can sit behind
# more buffers than the query follows.
proc slice_stations {{exact 0}} {
  set stations {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] ne "cfa_slice"} continue
    set slice [$inst getName]
    dict for {bus query} $::station_buses {
      lassign $query direction patterns
      set pins 0
      set found 0
      foreach iterm [$inst getITerms] {
        set pin [[$iterm getMTerm] getName]
        set matched 0
        foreach pattern $patterns {
          if {[string match $pattern $pin]} {
            set matched 1
          }
        }
        if {!$matched || [$iterm getNet] eq "NULL"} continue
        incr pins
        if {$direction eq "input"} {
          set registers [driving_registers [$iterm getNet] 2]
        } else {
          set registers [loaded_registers [$iterm getNet] 2]
        }
        set box [$iterm getBBox]
        foreach register $registers {
          dict lappend stations $slice [list $register [expr {([$box xMin] + [$box xMax]) / 2}] [$box yMin] $bus]
          incr found
        }
      }
      puts "stations: $slice $bus, $found registers at $pins pins"
      if {$exact && $found != $pins} {
        error "stations: $slice $bus has $found station registers for $pins pins, one for each pin expected"
      }
    }
  }
  return $stations
}
