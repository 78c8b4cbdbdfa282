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
