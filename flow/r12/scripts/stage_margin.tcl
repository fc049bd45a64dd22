# Each stage repairs setup to its own margin, read from the margin record,
# so that the stage closes to what sign-off will see and not to zero.
# A product built by this flow under another name gives its own record.
if {[info exists ::env(STAGE_MARGIN_FILE)] && $::env(STAGE_MARGIN_FILE) ne ""} {
  set ::stage_margin_file [file normalize $::env(STAGE_MARGIN_FILE)]
} else {
  set ::stage_margin_file [file normalize [file join [file dirname [info script]] .. stage_margins.toml]]
}

proc apply_stage_margin {stage} {
  set path $::stage_margin_file
  set file [open $path r]
  set section ""
  set margin ""
  while {[gets $file line] >= 0} {
    if {[regexp {^\s*\[(\w+)\]\s*$} $line -> name]} {
      set section $name
    } elseif {$section eq $stage && [regexp {^\s*margin_ps\s*=\s*(-?[0-9.]+)\s*$} $line -> value]} {
      set margin $value
    }
  }
  close $file
  if {$margin eq ""} {
    utl::error FLW 952 "no margin_ps for $stage in $path"
  }
  set ::env(SETUP_SLACK_MARGIN) $margin
  utl::info FLW 953 "setup repair margin for $stage: $margin ps"
}
