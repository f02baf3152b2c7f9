# every signal pin's layer, shape and place read from a released layout's DEF, so that a new layout
# keeps that release's abstract
set file [open $::env(PIN_PLACEMENT_DEF)]
set text [read $file]
close $file
if {![regexp {\nPINS [0-9]+ ;(.*?)\nEND PINS} $text -> pins]} {
  error "$::env(PIN_PLACEMENT_DEF) has no PINS section"
}
set placed 0
foreach pin [regexp -all -inline {\- [^;]*;} $pins] {
  if {[string match "* + SPECIAL *" $pin]} {
    continue
  }
  if {[llength [regexp -all -inline {\+ LAYER } $pin]] != 1} {
    error "a pin of several shapes in $::env(PIN_PLACEMENT_DEF): [string range $pin 0 80]"
  }
  if {![regexp {^- (\S+) .*\+ LAYER (\S+) \( (-?[0-9]+) (-?[0-9]+) \) \( (-?[0-9]+) (-?[0-9]+) \).*\+ PLACED \( (-?[0-9]+) (-?[0-9]+) \) N ;$} \
      [string map {\n " "} $pin] -> name layer x1 y1 x2 y2 x y]} {
    error "pin not understood in $::env(PIN_PLACEMENT_DEF): [string range $pin 0 80]"
  }
  set bterm [$block findBTerm $name]
  if {$bterm eq "NULL"} {
    error "$name of $::env(PIN_PLACEMENT_DEF) is no port of the design"
  }
  set bpin [odb::dbBPin_create $bterm]
  odb::dbBox_create $bpin [[ord::get_db_tech] findLayer $layer] [expr {$x + $x1}] [expr {$y + $y1}] [expr {$x + $x2}] [expr {$y + $y2}]
  $bpin setPlacementStatus PLACED
  incr placed
}
set ports 0
foreach bterm [$block getBTerms] {
  if {[[$bterm getNet] getSigType] ni {POWER GROUND}} {
    incr ports
  }
}
if {$placed != $ports} {
  error "$placed pins placed as in $::env(PIN_PLACEMENT_DEF), for $ports signal ports"
}
puts "pins placed as in $::env(PIN_PLACEMENT_DEF): $placed"
