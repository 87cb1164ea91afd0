package require json
package require json::write

namespace eval calamansi {
  variable home [file dirname [file normalize [info script]]]
  variable threads 2
  variable sessions 0
}

proc calamansi::fail {command message} {
  return -code error -errorcode [list CALAMANSI $command] "calamansi::$command: $message"
}

# options: spec is a list of {name default}, a default of REQUIRED must be given
proc calamansi::options {command spec arguments} {
  set known {}
  set result {}
  foreach item $spec {
    lassign $item name default
    dict set known $name 1
    if {$default ne "REQUIRED"} {
      dict set result $name $default
    }
  }
  if {[llength $arguments] % 2} {
    fail $command "options come in pairs: $arguments"
  }
  foreach {name value} $arguments {
    if {![dict exists $known $name]} {
      fail $command "unknown option $name, expected one of [lsort [dict keys $known]]"
    }
    dict set result $name $value
  }
  foreach item $spec {
    lassign $item name default
    if {![dict exists $result $name]} {
      fail $command "option $name is required"
    }
  }
  return $result
}

proc calamansi::need_file {command path} {
  if {![file isfile $path]} {
    fail $command "missing file $path"
  }
  return [file normalize $path]
}

proc calamansi::read_text {path} {
  set channel [open $path r]
  if {[string match *.gz $path]} {
    zlib push gunzip $channel
  }
  set text [read $channel]
  close $channel
  return $text
}

proc calamansi::write_text {path text} {
  file mkdir [file dirname $path]
  set channel [open $path w]
  puts -nonewline $channel $text
  close $channel
}

proc calamansi::read_json {command path} {
  need_file $command $path
  if {[catch {json::json2dict [read_text $path]} value]} {
    fail $command "cannot parse $path: $value"
  }
  return $value
}

# json text builders
proc calamansi::js {text} { return [json::write string $text] }
proc calamansi::jn {value} {
  if {![string is double -strict $value]} {
    error "calamansi: not a number: $value"
  }
  if {[string is integer -strict $value]} {
    return [expr {$value}]
  }
  return [format %.6g $value]
}
proc calamansi::jb {value} { return [expr {$value ? "true" : "false"}] }
proc calamansi::jo {args} { return [json::write object {*}$args] }
proc calamansi::ja {args} { return [json::write array {*}$args] }
proc calamansi::jsa {items} {
  set out {}
  foreach item $items { lappend out [js $item] }
  return [ja {*}$out]
}
proc calamansi::jna {items} {
  set out {}
  foreach item $items { lappend out [jn $item] }
  return [ja {*}$out]
}

proc calamansi::openroad_exe {} {
  set exe [auto_execok openroad]
  if {$exe eq ""} {
    set exe [info nameofexecutable]
  }
  return [lindex $exe 0]
}

# child sessions: each job is a dict in a file, its result a dict in another
proc calamansi::run_worker {command task job folder} {
  return [lindex [run_workers $command [list $task $job] $folder] 0]
}

# sessions side by side, given as task and job pairs, results in their order;
# a positive sessions variable caps how many run at once, since every
# session loads the whole database
proc calamansi::run_workers {command tasks folder} {
  variable sessions
  file mkdir $folder
  set size [expr {$sessions > 0 ? 2 * $sessions : [llength $tasks]}]
  set results {}
  set failures {}
  for {set first 0} {$first < [llength $tasks]} {incr first $size} {
    lassign [run_batch [lrange $tasks $first [expr {$first + $size - 1}]] $folder] done failed
    lappend results {*}$done
    lappend failures {*}$failed
  }
  if {[llength $failures]} {
    fail $command [join $failures \n]
  }
  return $results
}

proc calamansi::run_batch {tasks folder} {
  variable home
  variable threads
  set sessions {}
  set failures {}
  foreach {task job} $tasks {
    set job_file [file join $folder $task.job]
    set result_file [file join $folder $task.result]
    set log_file [file join $folder $task.log]
    file delete $result_file
    dict set job task $task
    dict set job result $result_file
    write_text $job_file $job
    set ::env(CALAMANSI_JOB) $job_file
    # Tcl opens no pipe for reading whose output goes to a file, so the
    # session's pipe is opened for writing and left empty.
    if {[catch {
      open |[list [openroad_exe] -no_init -no_splash -threads $threads -exit \
        [file join $home worker.tcl] >$log_file 2>@1] w
    } channel]} {
      lappend failures "$task session did not start: $channel"
      set channel {}
    }
    lappend sessions $task $channel $result_file $log_file
  }
  unset ::env(CALAMANSI_JOB)

  # every session is waited for before any failure is reported
  set results {}
  foreach {task channel result_file log_file} $sessions {
    if {$channel eq ""} {
      continue
    }
    if {[catch {close $channel}] || ![file isfile $result_file]} {
      set tail [lrange [split [read_text $log_file] \n] end-15 end]
      lappend failures "$task session failed (log $log_file):\n[join $tail \n]"
      continue
    }
    lappend results [read_text $result_file]
  }
  return [list $results $failures]
}

proc calamansi::block {command} {
  set db [ord::get_db]
  if {[$db getChip] eq "NULL" || [[$db getChip] getBlock] eq "NULL"} {
    fail $command "no design is loaded"
  }
  return [[$db getChip] getBlock]
}

foreach part {network export apply guides measure} {
  source [file join $calamansi::home $part.tcl]
}
unset part

package provide calamansi 1.0
