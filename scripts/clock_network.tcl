proc sequential_master {master} {
  expr {[$master isBlock] || [regexp {^(DFF|SDF|DHL|DLL|ASYNC)} [$master getName]]}
}

proc pin_name {iterm} {
  return "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
}

proc output_pin {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm getIoType] == "OUTPUT" && [$iterm getSigType] == "SIGNAL"} { return $iterm }
  }
  return ""
}

# Walks forward from a clock port through buffers, inverters, muxes and clock gates.
# Returns the tree cells, the pins on the clock path, the sinks (clock pins of flops,
# latches and macros) and each one's driving cell.
proc clock_tree_walk {block port} {
  set bterm [$block findBTerm $port]
  if {$bterm == "NULL"} { error "no port $port" }
  set cells {}
  set pins {}
  set sinks {}
  set parent [dict create]
  set queue [list [list [$bterm getNet] ""]]
  while {[llength $queue]} {
    set queue [lassign $queue item]
    lassign $item net driver
    if {$net == "NULL"} continue
    foreach iterm [$net getITerms] {
      if {[$iterm getIoType] != "INPUT"} continue
      set inst [$iterm getInst]
      set master [$inst getMaster]
      if {[sequential_master $master]} {
        if {[[$iterm getMTerm] getSigType] == "CLOCK"} {
          lappend sinks $iterm
          lappend pins $iterm
          dict set parent $iterm $driver
        }
        continue
      }
      if {[dict exists $parent $inst]} continue
      if {[string match ICG* [$master getName]] && [[$iterm getMTerm] getName] != "CLK"} continue
      dict set parent $inst $driver
      lappend cells $inst
      lappend pins $iterm
      set out [output_pin $inst]
      if {$out != ""} {
        lappend pins $out
        lappend queue [list [$out getNet] $inst]
      }
    }
  }
  return [dict create cells $cells pins $pins sinks $sinks parent $parent]
}

proc arrival {pin_name} {
  set value [get_property [get_pins $pin_name] arrival_max_rise]
  if {![string is double -strict $value] || abs($value) > 1e20} { return "" }
  return $value
}
