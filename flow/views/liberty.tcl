namespace eval liberty {}

proc liberty::read_text {path} {
  set source [open $path]
  set text [read $source]
  close $source
  return $text
}

# {header start open close} of every group directly inside text between first and last
proc liberty::groups {text first last} {
  set found {}
  set depth 0
  set start $first
  for {set index $first} {$index < $last} {incr index} {
    switch -- [string index $text $index] {
      "\{" {
        if {$depth == 0} {
          set statement [string range $text $start $index-1]
          set header [string trim $statement]
          set header_start [expr {$start + [string length $statement] - [string length [string trimleft $statement]]}]
          set open $index
        }
        incr depth
      }
      "\}" {
        incr depth -1
        if {$depth < 0} {
          error "liberty: unbalanced braces at offset $index"
        }
        if {$depth == 0} {
          lappend found [list $header $header_start $open $index]
          set start [expr {$index + 1}]
        }
      }
      ";" {
        if {$depth == 0} {
          set start [expr {$index + 1}]
        }
      }
    }
  }
  if {$depth != 0} {
    error "liberty: unbalanced braces"
  }
  return $found
}

proc liberty::named {header kind} {
  if {[regexp "^${kind}\\s*\\(\\s*\"?(\[^\")\]*)\"?\\s*\\)\$" $header -> name]} {
    return [list 1 $name]
  }
  return [list 0 {}]
}

# {open close start} of the block's cell
proc liberty::cell {text block} {
  set libraries [groups $text 0 [string length $text]]
  if {[llength $libraries] != 1 || ![regexp {^library\s*\(} [lindex $libraries 0 0]]} {
    error "liberty: expected one library group"
  }
  lassign [lindex $libraries 0] header start open close
  set body [string range $text $open $close]
  if {![regexp {time_unit\s*:\s*"1ps"} $body] || ![regexp {capacitive_load_unit\s*\(\s*1\s*,\s*fF\s*\)} $body]} {
    error "liberty: the library is not in ps and fF"
  }
  foreach group [groups $text [expr {$open + 1}] $close] {
    lassign [named [lindex $group 0] cell] match name
    if {$match && $name eq $block} {
      return [list {*}[lrange $group 2 3] [lindex $group 1]]
    }
  }
  error "liberty: no cell $block"
}

# {name open close} of every pin of the cell, bus members included
proc liberty::pins {text cell} {
  lassign $cell open close
  set pins {}
  foreach group [groups $text [expr {$open + 1}] $close] {
    lassign $group header start first last
    if {[regexp {^bus\s*\(} $header]} {
      lappend pins {*}[pins $text [list $first $last]]
      continue
    }
    lassign [named $header pin] match name
    if {$match} {
      lappend pins [list $name $first $last]
    }
  }
  return $pins
}

proc liberty::attribute {text name} {
  if {[regexp "(?:^|\[;\\s\])${name}\\s*:\\s*\"?(\[^\";\\s\]+)\"?\\s*;" $text -> value]} {
    return $value
  }
  return ""
}

# {text type related start close} of every timing group of a pin
proc liberty::timings {text open close} {
  set found {}
  foreach group [groups $text [expr {$open + 1}] $close] {
    lassign $group header start first last
    if {[regexp {^timing\s*\(} $header]} {
      set body [string range $text $first $last]
      lappend found [list [string range $text $start $last] [attribute $body timing_type] \
        [attribute $body related_pin] $start $last]
    }
  }
  return $found
}

# {pin related index} of every clock-to-output arc, with its load index
proc liberty::clocked_outputs {text cell} {
  set found {}
  foreach pin [pins $text $cell] {
    lassign $pin name open close
    foreach timing [timings $text $open $close] {
      lassign $timing group type related
      if {$type ne "rising_edge"} {
        continue
      }
      if {![regexp {cell_rise\s*\([^)]*\)\s*\{\s*index_1\s*\(\s*"([^"]*)"} $group -> index]} {
        error "liberty: the rising_edge arc of $name has no load index"
      }
      lappend found [list $name $related [lmap value [split $index ,] {string trim $value}]]
    }
  }
  return $found
}

# {pin type related rise fall} of every setup and hold arc, and no arc of another kind
proc liberty::check_arcs {text cell} {
  set found {}
  foreach pin [pins $text $cell] {
    lassign $pin name open close
    foreach timing [timings $text $open $close] {
      lassign $timing group type related
      if {$type in {setup_rising hold_rising}} {
        set values {}
        foreach edge {rise fall} {
          set pattern [string map [list TABLE ${edge}_constraint] {TABLE\s*\(\s*scalar\s*\)\s*\{\s*values\s*\(\s*"([^"]*)"}]
          if {![regexp $pattern $group -> value]} {
            error "liberty: the $type arc of $name has no scalar ${edge}_constraint"
          }
          lappend values [string trim $value]
        }
        lappend found [list $name $type $related {*}$values]
      } elseif {$type ni {rising_edge min_clock_tree_path max_clock_tree_path}} {
        error "liberty: $name has a $type arc, which is not supported"
      }
    }
  }
  return $found
}

# a two-axis table, rows over index_1
proc liberty::table {name template index_1 index_2 rows} {
  set numbers {}
  foreach row $rows {
    lappend numbers "\"[join [lmap value $row {format %.5f $value}] {, }]\""
  }
  return [string cat "        $name\($template\) \{\n" \
    "          index_1(\"[join $index_1 {, }]\");\n" \
    "          index_2(\"[join $index_2 {, }]\");\n" \
    "          values([join $numbers ", \\\n                 "]);\n" \
    "        \}\n"]
}

proc liberty::timing {related type extra tables} {
  set text "timing() \{\n        related_pin : \"$related\";\n        timing_type : $type;\n"
  foreach line $extra {
    append text "        $line\n"
  }
  append text [join $tables ""] "      \}"
  return $text
}

# Every clock-to-output and check arc of the model is replaced by measured
# tables. Clock-to-output rows run over clock slew and columns over load,
# check rows over data slew and columns over clock slew. OpenSTA keeps only
# the first of two arcs alike in pins, type and condition, so the earliest arc
# carries an sdf_cond of its own. The timer then takes the smaller arc for hold
# and the larger for setup.
proc liberty::rewrite {text block slews outputs checks} {
  set edits {}
  lassign [cell $text $block] cell_open cell_close cell_start
  set loads {}
  foreach output [clocked_outputs $text [cell $text $block]] {
    lappend loads {*}[lindex $output 2]
  }
  set templates [string cat \
    "lu_table_template(delay_template_clock_load) \{\n" \
    "    variable_1 : input_net_transition;\n" \
    "    variable_2 : total_output_net_capacitance;\n" \
    "    index_1(\"[join $slews {, }]\");\n" \
    "    index_2(\"[join [lsort -real -unique $loads] {, }]\");\n" \
    "  \}\n" \
    "  lu_table_template(constraint_template_data_clock) \{\n" \
    "    variable_1 : constrained_pin_transition;\n" \
    "    variable_2 : related_pin_transition;\n" \
    "    index_1(\"[join $slews {, }]\");\n" \
    "    index_2(\"[join $slews {, }]\");\n" \
    "  \}\n\n  "]
  lappend edits [list $cell_start "" $templates]

  foreach pin [pins $text [cell $text $block]] {
    lassign $pin name open close
    foreach timing [timings $text $open $close] {
      lassign $timing group type related start last
      if {$type in {setup_rising hold_rising}} {
        set values [dict get $checks "$name $type $related"]
        set tables {}
        foreach edge {rise fall} {
          lappend tables [table ${edge}_constraint constraint_template_data_clock $slews $slews [dict get $values $edge]]
        }
        lappend edits [list $start $last [timing $related $type {} $tables]]
      } elseif {$type eq "rising_edge"} {
        regexp {cell_rise\s*\([^)]*\)\s*\{\s*index_1\s*\(\s*"([^"]*)"} $group -> index
        set loads [lmap value [split $index ,] {string trim $value}]
        set figures [dict get $outputs $name]
        set groups {}
        foreach view {latest earliest} extra {{} {{sdf_cond : "early";}}} {
          set tables {}
          foreach {table key} {cell_rise rise rise_transition rise_slew cell_fall fall fall_transition fall_slew} {
            lappend tables [table $table delay_template_clock_load $slews $loads [dict get $figures $view $key]]
          }
          lappend groups [timing $related rising_edge $extra $tables]
        }
        lappend edits [list $start $last [join $groups "\n      "]]
      }
    }
  }

  # edits from the end, so earlier offsets stay valid
  foreach edit [lsort -integer -decreasing -index 0 $edits] {
    lassign $edit first last replacement
    if {$last eq ""} {
      set text [string cat [string range $text 0 $first-1] $replacement [string range $text $first end]]
    } else {
      set text [string replace $text $first $last $replacement]
    }
  }
  return $text
}
