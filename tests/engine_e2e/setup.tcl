source [file join [file dirname [info script]] .. tcl mini_setup.tcl]
set work $repo/build/engine-e2e/mini
if {[info exists ::env(E2E_WORK)]} {
  set work $::env(E2E_WORK)
}
set engine_out $work/build
