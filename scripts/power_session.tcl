set platform $::env(PLATFORM_DIR)
set level $::env(LEVEL)
set folder $::env(SAIF_DIR)

# slow corner libraries, as for the idle check
set library_files {}
foreach vt {RVT LVT SLVT} {
  foreach group {AO OA SIMPLE} {
    lappend library_files $platform/lib/NLDM/asap7sc7p5t_${group}_${vt}_SS_nldm_211120.lib.gz
  }
  lappend library_files $platform/lib/NLDM/asap7sc7p5t_INVBUF_${vt}_SS_nldm_220122.lib.gz
  lappend library_files $platform/lib/NLDM/asap7sc7p5t_SEQ_${vt}_SS_nldm_220123.lib
}
foreach lib [concat $library_files $::env(MACRO_LIBS)] {
  read_liberty $lib
}
read_verilog $::env(NETLIST)
link_design $level
read_spef $::env(SPEF)

# no clock is defined, for the reason given in the idle check
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R [all_inputs]
set_load 5 [all_outputs]

# leakage of each cell without a state condition, which the libraries give as the mean over their states
proc library_leakage {files} {
  set leakage {}
  foreach file $files {
    set stream [open $file]
    if {[string match *.gz $file]} {
      zlib push gunzip $stream
    }
    set cell ""
    set inside 0
    while {[gets $stream line] >= 0} {
      if {[regexp {^\s*cell \((\S+)\)} $line -> cell]} {
        continue
      }
      if {[string match "*leakage_power ()*" $line]} {
        lassign {1 0 0 ""} inside conditional value rail
        continue
      }
      if {!$inside} {
        continue
      }
      regexp {value : ([-0-9.eE+]+);} $line -> value
      regexp {related_pg_pin : (\S+);} $line -> rail
      if {[string match "*when :*" $line]} {
        set conditional 1
      }
      if {[string match "*\}*" $line]} {
        if {!$conditional && $rail eq "VDD"} {
          dict set leakage $cell [expr {$value * 1e-12}]
        }
        set inside 0
      }
    }
    close $stream
  }
  return $leakage
}

# window length from a SAIF file's header, in seconds
proc saif_duration {file} {
  set stream [open $file]
  set text [read $stream 2000]
  close $stream
  if {![regexp {\(TIMESCALE 1ps\)} $text] || ![regexp {\(DURATION ([0-9]+)\)} $text -> duration]} {
    puts "FAIL no duration in ps in $file"
    exit 1
  }
  return [expr {$duration * 1e-12}]
}

proc output_pins {inst} {
  set pins {}
  foreach pin [get_pins -of_objects $inst] {
    if {[get_property $pin direction] eq "output"} {
      lappend pins $pin
    }
  }
  return $pins
}

proc input_pins {inst} {
  set pins {}
  foreach pin [get_pins -of_objects $inst] {
    if {[get_property $pin direction] eq "input"} {
      lappend pins $pin
    }
  }
  return $pins
}

proc clock_pin {inst} {
  foreach pin [input_pins $inst] {
    if {[get_property $pin is_clock]} {
      return $pin
    }
  }
  return NULL
}

# kind of a leaf cell: gate, buffer, register or logic
proc cell_kind {inst} {
  if {[get_property $inst is_clock_gate]} {
    return gate
  }
  if {[get_property $inst is_buffer] || [get_property $inst is_inverter]} {
    return buffer
  }
  if {[clock_pin $inst] ne "NULL"} {
    return register
  }
  return logic
}

# power and activity of a cell in the window last read: internal, switching, leakage and total power, the
# toggles of its busiest output and that output's share of time high, the toggles at its clock pin and the
# share of time that a gate's enable is high
proc cell_measures {inst seconds} {
  lassign [sta::instance_power $inst [sta::cmd_scene]] internal switching leakage total
  set toggles 0
  set duty 0
  foreach pin [output_pins $inst] {
    lassign [get_property $pin activity] density pin_duty
    if {round($density * $seconds) >= $toggles} {
      set toggles [expr {round($density * $seconds)}]
      set duty $pin_duty
    }
  }
  set clock_toggles ""
  set clock [clock_pin $inst]
  if {$clock ne "NULL"} {
    set clock_toggles [expr {round([lindex [get_property $clock activity] 0] * $seconds)}]
  }
  set enable_duty ""
  if {[get_property $inst is_clock_gate]} {
    foreach pin [input_pins $inst] {
      if {[get_name $pin] eq "ENA"} {
        set enable_duty [format %.4f [lindex [get_property $pin activity] 1]]
      }
    }
  }
  return [list $internal $switching $leakage $total $toggles [format %.4f $duty] $clock_toggles $enable_duty]
}
