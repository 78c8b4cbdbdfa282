# Settings, inputs and kit Liberty shared by the IR and power reports

# Stop with the report's verdict
# Each report sets report_label to the start of its verdict line.
proc report_fail {message} {
  puts "$::report_label: $message"
  exit 1
}

proc require_settings {names} {
  foreach name $names {
    if {![info exists ::env($name)]} {
      report_fail "$name is not set"
    }
  }
}

proc need_file {path} {
  if {![file readable $path] || [file size $path] == 0} {
    report_fail "cannot read $path"
  }
}

# The kit's Liberty of one corner in every flavor
proc kit_liberty {platform corner} {
  set libs {}
  foreach vt {RVT LVT SLVT} {
    foreach lib [list asap7sc7p5t_SEQ_${vt}_${corner}_nldm_220123.lib asap7sc7p5t_INVBUF_${vt}_${corner}_nldm_220122.lib.gz \
                   asap7sc7p5t_SIMPLE_${vt}_${corner}_nldm_211120.lib.gz asap7sc7p5t_AO_${vt}_${corner}_nldm_211120.lib.gz \
                   asap7sc7p5t_OA_${vt}_${corner}_nldm_211120.lib.gz] {
      lappend libs $platform/lib/NLDM/$lib
    }
  }
  return $libs
}

# Read a level as sign-off's power check does
# The routed database, the parasitics of the corner and the port loads and driving cells are
# sign-off's own. Returns the Liberty files read.
proc read_signoff_run {platform signoff corner} {
  set odb $signoff/layout/final.odb
  set spef $signoff/parasitics/$corner.spef
  set ports_sdc $signoff/power/ports.sdc
  foreach path [list $odb $spef $ports_sdc] {
    need_file $path
  }

  # Read the kit's Liberty of the corner and the blocks' views that the power check reads
  set libs [concat [kit_liberty $platform $corner] [lsort [glob -nocomplain $signoff/power/macro*.lib]]]
  suppress_message STA 1212
  foreach lib $libs {
    need_file $lib
    read_liberty $lib
  }
  read_db $odb

  # Read the parasitics, then the port settings in ns and pF
  sta::set_path_divider [lindex [exec grep -m1 DIVIDER $spef] 1]
  read_spef $spef
  sta::set_path_divider /
  set_cmd_units -time ns -capacitance pF -resistance kOhm
  uplevel #0 [list source $ports_sdc]
  return $libs
}
