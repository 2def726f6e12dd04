set level $::env(LEVEL)
set mode $::env(MODE)
set out $::env(OUT)
set constraint_dir [expr {[info exists ::env(SDC_DIR)] ? $::env(SDC_DIR) : "constraints"}]
cd [file dirname [file dirname [file normalize [info script]]]]

# MEASURED ARRIVALS
# Maximum delays take the late arrival at SS, where setup is signed, and
# minimum delays the early arrival at FF, where hold is signed.
proc read_arrivals {file side} {
  global arrival measured
  set handle [open $file]
  set found 0
  while {[gets $handle line] >= 0} {
    if {[lindex $line 0] eq "arrival"} {
      lassign $line - clock late early
      set arrival($clock,$side) [expr {$side eq "max" ? $late : $early}]
      set measured($clock,$side) [format "%.2f and %.2f" $late $early]
      incr found
    }
  }
  close $handle
  if {!$found} {
    error "$file gives no clock arrival"
  }
}
read_arrivals $::env(SLOW) max
read_arrivals $::env(FAST) min

# Budgets and sets are evaluated in an interpreter of their own, where every
# timer command only returns its words.
interp create budgets
budgets eval {
  proc unknown {args} { return $args }
  proc at_mean_arrival {clock} { return [list -clock $clock] }
}

proc commands {file} {
  set handle [open $file]
  set result {}
  set pending ""
  while {[gets $handle line] >= 0} {
    append pending $line
    if {[info complete $pending]} {
      lappend result $pending
      set pending ""
    } else {
      append pending \n
    }
  }
  close $handle
  if {$pending ne ""} {
    error "$file ends inside a command"
  }
  return $result
}

# A comment above the driver switch speaks of the views' sessions, which
# the plain file has not got, so only its section label is kept.
proc flush_comments {} {
  global comments lines
  set drop [expr {[string first port_driver [join $comments]] >= 0}]
  foreach comment $comments {
    if {!$drop || [regexp {^# [A-Z0-9 ,-]+$} $comment]} {
      lappend lines $comment
    }
  }
  set comments {}
}

proc comment {text} {
  global lines
  set line "#"
  foreach word $text {
    if {[string length "$line $word"] > 78} {
      lappend lines $line
      set line "#"
    }
    append line " $word"
  }
  lappend lines $line
}

proc delay_command {command} {
  global outside arrival
  set words [regexp -inline -all {\S+} $command]
  set reference [lsearch -regexp $words {^\{\*\}\$}]
  if {$reference < 0} {
    return $command
  }
  set variable [string range [lindex $words $reference] 4 end]
  if {![info exists outside($variable)]} {
    error "$variable is not set by at_mean_arrival: $command"
  }
  set clock $outside($variable)
  foreach side {max min} {
    set at [lsearch -exact $words -$side]
    if {$at < 0} continue
    if {![info exists arrival($clock,$side)]} {
      error "no $side arrival of $clock is measured"
    }
    set budget [budgets eval [list subst [lindex $words $at+1]]]
    set sign [expr {[lindex $words 0] eq "set_input_delay" ? 1 : -1}]
    set delay [expr {$budget + $sign * $arrival($clock,$side)}]
    set words [lreplace $words $at+1 $at+1 [format %.2f $delay]]
    set note [format "budget %.2f" $budget]
  }
  set words [lreplace $words $reference $reference -clock $clock]
  return "[join $words] ;# $note"
}

proc translate {file} {
  global lines comments outside arrival measured driver
  foreach command [commands $file] {
    set trimmed [string trim $command]
    if {[string match #* $trimmed] || $trimmed eq ""} {
      if {$trimmed eq ""} {
        flush_comments
        lappend lines ""
      } else {
        lappend comments $command
      }
      continue
    }
    if {[regexp {^source \[file join \[file dirname \[info script\]\] (\S+)\]$} $trimmed -> name]} {
      flush_comments
      translate [file join [file dirname $file] $name]
      continue
    }
    if {[regexp {^source } $trimmed]} {
      continue
    }
    catch {budgets eval $command}
    if {[regexp {^set (\w+) \[at_mean_arrival (\w+)\]$} $trimmed -> variable clock]} {
      set outside($variable) $clock
      flush_comments
      comment [format "Budgets against %s count from its mean arrival at the registers, %.2f ps late at SS for maximum delays and %.2f ps early at FF for minimum delays. It is added to input delays and taken from output delays." \
        $clock $arrival($clock,max) $arrival($clock,min)]
      comment "To time setup at FF or hold at SS, use that corner's arrival instead: late and early, $measured($clock,max) ps at SS, $measured($clock,min) ps at FF."
      continue
    }
    if {[regexp {::clock_tree_built} $trimmed]} {
      regexp {\{\s*([^{}]*?)\s*\}$} $trimmed -> body
      flush_comments
      lappend lines $body
      continue
    }
    if {[regexp {^set driver (\S+)$} $trimmed -> driver]} {
      continue
    }
    if {[regexp {port_driver} $trimmed]} {
      continue
    }
    if {[regexp {^if \{\$driver ne ""\} \{\s*(.*?)\s*\}$} $trimmed -> body]} {
      flush_comments
      lappend lines [string map [list {$driver} $driver] $body]
      continue
    }
    if {[regexp {^set_(input|output)_delay } $trimmed]} {
      flush_comments
      lappend lines [delay_command $command]
      continue
    }
    if {[regexp {at_mean_arrival|mean_clock_arrival|clock_arrival::} $trimmed]} {
      error "$file: no plain form for: $trimmed"
    }
    flush_comments
    lappend lines $command
  }
  flush_comments
}

set comments {}
set source_file $constraint_dir/${level}_$mode.sdc
set lines [list "# Generated by scripts/handoff_sdc.tcl from $source_file and the clock arrivals of the final database of $level." ""]
translate $source_file

# Blank lines left in pairs by dropped commands are merged.
set text [regsub -all {\n{3,}} [join $lines \n] \n\n]
set handle [open $out w]
puts $handle [string trimright $text]
close $handle
puts "wrote $out"
