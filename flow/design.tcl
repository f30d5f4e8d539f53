# design settings
# DESIGN names the build and its settings file, and every design has the same top.
set design [expr {[info exists ::env(DESIGN)] ? $::env(DESIGN) : "annaba_fls"}]
set top annaba_fls

# A setting is read by name from the design's file, which holds plain set lines.
proc design_setting {name} {
  set path flow/designs/$::design.tcl
  set file [open $path]
  set text [read $file]
  close $file
  if {![regexp -line "^set $name (\\S+)$" $text -> value]} {
    error "$path sets no $name"
  }
  return $value
}
