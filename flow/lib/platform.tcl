# ASAP7 platform and corners

set platform_dir $::env(FLOW_HOME)/platforms/asap7

# File name tag of each threshold voltage
array set vt_tag {LVT L RVT R SLVT SL}

proc platform_lefs {} {
  global platform_dir vt_tag vt_list macros extra_lefs
  set files [list $platform_dir/lef/asap7_tech_1x_201209.lef]
  foreach vt $vt_list {
    lappend files $platform_dir/lef/asap7sc7p5t_28_$vt_tag($vt)_1x_220121a.lef
  }
  foreach macro $macros {
    lappend files $platform_dir/lef/$macro.lef
  }
  return [concat $files $extra_lefs]
}

# Standard cell Liberty of one corner (SS, TT or FF) for every threshold voltage in use, at the platform's releases
proc cell_libs {corner} {
  global platform_dir vt_list
  set files {}
  foreach vt $vt_list {
    foreach {group release} {AO 211120 INVBUF 220122 OA 211120 SIMPLE 211120} {
      lappend files $platform_dir/lib/NLDM/asap7sc7p5t_${group}_${vt}_${corner}_nldm_$release.lib.gz
    }
    lappend files $platform_dir/lib/NLDM/asap7sc7p5t_SEQ_${vt}_${corner}_nldm_220123.lib
  }
  return $files
}

# Macros have a typical view only, so it serves every corner and the SDC derates it
proc macro_libs {corner} {
  global platform_dir macros extra_libs
  set files {}
  foreach macro $macros {
    lappend files $platform_dir/lib/NLDM/$macro.lib
  }
  if {[info exists extra_libs($corner)]} {
    lappend files {*}$extra_libs($corner)
  }
  return $files
}

proc read_platform_lefs {} {
  foreach file [platform_lefs] {
    read_lef $file
  }
}

# Read Liberty for one corner, or for several as named scenes
proc read_corners {corners} {
  suppress_message STA 1212

  # The typical macro view is read once a corner, and the FF release of the RVT SIMPLE cells lacks a few arcs of the
  # SS release; both are expected
  suppress_message STA 1140
  suppress_message STA 1111
  if {[llength $corners] > 1} {
    define_corners {*}$corners
    foreach corner $corners {
      foreach file [concat [cell_libs $corner] [macro_libs $corner]] {
        read_liberty -corner $corner $file
      }
    }
  } else {
    foreach file [concat [cell_libs $corners] [macro_libs $corners]] {
      read_liberty $file
    }
  }
}

# Cells the tools must not pick: sub-unit drives as the platform has it, the scan flops and clock gates that only the
# flow and the RTL place, latches, and the flops without a scan twin
set platform_dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4_ASAP7* DFFLQ* DHLx* DLLx* DFFASRHQN*}

# Call once the design is linked
proc apply_dont_use {} {
  set_dont_use [concat $::platform_dont_use $::dont_use]
}

# Wire parasitics per layer, from the platform's correlation
proc set_platform_rc {} {
  global platform_dir
  source $platform_dir/setRC.tcl
}

# Resistance and capacitance per micron of one routing layer, as the platform's correlation gives them
proc platform_layer_rc {layer} {
  global platform_dir
  set channel [open $platform_dir/setRC.tcl]
  set text [read $channel]
  close $channel
  if {![regexp -line "^set_layer_rc -layer $layer -resistance (\\S+) -capacitance (\\S+)" $text -> resistance capacitance]} {
    error "platform_layer_rc: no values for $layer in $platform_dir/setRC.tcl"
  }
  return [list $resistance $capacitance]
}

proc make_platform_tracks {} {
  global platform_dir
  source $platform_dir/openRoad/make_tracks.tcl
}
