lassign $argv source output module original mutated
set original [subst -nocommands -novariables $original]
set mutated [subst -nocommands -novariables $mutated]

set channel [open $source r]
set text [read $channel]
close $channel

proc count {text pattern} {
  set found 0
  set start 0
  while {[set at [string first $pattern $text $start]] >= 0} {
    incr found
    set start [expr {$at + [string length $pattern]}]
  }
  return $found
}

# the mutated line and the module name must each occur exactly once; a header with parameters
# names its module before " #("
set header "module $module\n"
if {[count $text $header] == 0} {
  set header "module $module #("
}
foreach pattern [list $original $header] {
  set found [count $text $pattern]
  if {$found != 1} {
    puts stderr "mutate: '[string trim $pattern]' occurs $found times in $source, not once"
    exit 1
  }
}

set text [string map [list $original $mutated] $text]
set text [string map [list $header [string map [list "module $module" "module ${module}_mutant"] $header]] $text]

set channel [open $output w]
puts -nonewline $channel $text
close $channel
