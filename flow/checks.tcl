set platform $::env(FLOW_HOME)/platforms/asap7
foreach vt { LVT RVT SLVT } {
  foreach file [glob $platform/lib/NLDM/asap7sc7p5t_*_${vt}_SS_nldm_2*.lib*] { read_liberty $file }
}
read_liberty $platform/lib/NLDM/fakeregfile_128x64.lib
read_liberty $platform/lib/NLDM/fakeram7_64x256.lib
read_db $::env(ODB_FILE)

set failures {}
proc fail { message } {
  global failures
  lappend failures $message
  puts "FAIL: $message"
}

# CONSTRAINTS
sta::redirect_string_begin
read_sdc $::env(SDC_FILE)
set log [sta::redirect_string_end]
puts -nonewline $log
foreach line [split $log \n] {
  if { [regexp {STA-(0349|0350|0351|0352|0353|0354|0355|0356|0357|0358|0359|0360|0361|0362|0363|0364|0365|0366|0367|0473)} $line]
       || [string match "* not found*" $line] } {
    fail "constraint matches nothing: $line"
  }
}

sta::redirect_string_begin
check_setup -verbose -unconstrained_endpoints
set log [sta::redirect_string_end]
if { [regexp {There (?:are|is) (\d+) unconstrained endpoints?} $log -> count] && $count > 0 } {
  puts $log
  fail "$count unconstrained endpoints"
}

# MACROS
set block [ord::get_db_block]
set core [$block getCoreArea]
set grid [[[ord::get_db] getTech] getManufacturingGrid]
set macros {}
foreach inst [$block getInsts] {
  if { [[$inst getMaster] getType] eq "BLOCK" } { lappend macros $inst }
}
foreach inst $macros {
  set name [$inst getName]
  set box [$inst getBBox]
  if { [$inst getPlacementStatus] ni { PLACED FIRM LOCKED COVER } } {
    fail "macro $name is [$inst getPlacementStatus]"
  }
  if { [$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax] } {
    fail "macro $name lies outside the core"
  }
  lassign [$inst getLocation] x y
  if { $x % $grid || $y % $grid } { fail "macro $name is off the manufacturing grid" }
  foreach other $macros {
    if { $other eq $inst || [string compare [$other getName] $name] < 0 } { continue }
    set ob [$other getBBox]
    if { [$box xMin] < [$ob xMax] && [$ob xMin] < [$box xMax] && [$box yMin] < [$ob yMax] && [$ob yMin] < [$box yMax] } {
      fail "macros $name and [$other getName] overlap"
    }
  }
}

# SUPPLIES
set open 0
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    if { [[$iterm getMTerm] getSigType] in { POWER GROUND } && [$iterm getNet] eq "NULL" } {
      if { [incr open] <= 10 } { puts "unconnected supply pin [$inst getName]/[[$iterm getMTerm] getName]" }
    }
  }
}
if { $open } { fail "$open supply pins unconnected" }
foreach net { VDD VSS } {
  if { [catch { check_power_grid -net $net } message] } { fail "power grid of $net: $message" }
}

if { [llength $failures] } {
  puts "Flow checks: [llength $failures] failed"
  exit 1
}
puts "Flow checks passed: constraints, endpoints, [llength $macros] macros, supplies"
