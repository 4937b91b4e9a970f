set share_limit_pct [expr {[info exists ::env(ECO_SHARE_LIMIT)] ? $::env(ECO_SHARE_LIMIT) : 5.0}]

proc fail {message} {
  puts "eco_share: FAIL: $message"
  exit 1
}

# INPUTS
foreach name {ECO_START ECO_ODB KIT_LOG} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    fail "$name is not set"
  }
  if {![file isfile $::env($name)]} {
    fail "no file $::env($name) ($name)"
  }
}

set banned [dict create]
set channel [open $::env(KIT_LOG)]
foreach line [split [read $channel] \n] {
  if {[regexp {^\s+removed (\S+)$} $line -> cell]} {
    dict set banned $cell 1
  }
}
close $channel
if {[dict size $banned] == 0} {
  fail "no removed cell listed in $::env(KIT_LOG)"
}

# STANDARD CELLS
# Name, master, location and orientation of every standard cell. Fill, decap and tap cells are left out,
# because the ECO places them afresh, and so are the memories.
proc standard_cells {path} {
  set database [odb::dbDatabase_create]
  if {[catch {odb::read_db $database $path} message]} {
    fail "cannot read $path: $message"
  }
  set chip [$database getChip]
  if {$chip eq "NULL" || [$chip getBlock] eq "NULL"} {
    fail "$path holds no block"
  }
  set cells [dict create]
  foreach inst [[$chip getBlock] getInsts] {
    set master [$inst getMaster]
    set type [$master getType]
    if {![string match CORE* $type] || $type in {CORE_SPACER CORE_WELLTAP CORE_ANTENNACELL}} continue
    dict set cells [$inst getName] [list [$master getName] [$inst getLocation] [$inst getOrient]]
  }
  odb::dbDatabase_destroy $database
  return $cells
}

set start [standard_cells $::env(ECO_START)]
set eco [standard_cells $::env(ECO_ODB)]
if {[dict size $start] == 0} {
  fail "no standard cell in $::env(ECO_START)"
}

# CHANGES
# A cell of a banned master in the start is the swap's own and is not counted, whatever became of it.
set count [dict create added 0 removed 0 resized 0 moved 0 banned 0]
set changes {}
dict for {name cell} $start {
  lassign $cell master location orient
  if {[dict exists $banned $master]} {
    dict incr count banned
    continue
  }
  if {![dict exists $eco $name]} {
    dict incr count removed
    lappend changes "removed $name $master"
    continue
  }
  lassign [dict get $eco $name] eco_master eco_location eco_orient
  if {$eco_master ne $master} {
    dict incr count resized
    lappend changes "resized $name $master $eco_master"
  } elseif {$eco_location ne $location || $eco_orient ne $orient} {
    dict incr count moved
    lappend changes "moved $name $master $location $orient -> $eco_location $eco_orient"
  }
}
dict for {name cell} $eco {
  if {![dict exists $start $name]} {
    dict incr count added
    lappend changes "added $name [lindex $cell 0]"
  }
}

# REPORT
if {[info exists ::env(ECO_SHARE_LIST)] && $::env(ECO_SHARE_LIST) ne ""} {
  set channel [open $::env(ECO_SHARE_LIST) w]
  puts $channel [join $changes \n]
  close $channel
}
set changed [expr {[dict get $count added] + [dict get $count removed] + [dict get $count resized] \
  + [dict get $count moved]}]
set share_pct [expr {100.0 * $changed / [dict size $start]}]
puts [format "eco_share: start %d standard cells, ECO %d, %d of the start banned" [dict size $start] \
  [dict size $eco] [dict get $count banned]]
puts [format "eco_share: added %d removed %d resized %d moved %d" [dict get $count added] \
  [dict get $count removed] [dict get $count resized] [dict get $count moved]]
set verdict [expr {$share_pct <= $share_limit_pct ? "PASS" : "FAIL"}]
puts [format "eco_share: %d changed, %.2f%% of the start, limit %.1f%% %s" $changed $share_pct $share_limit_pct \
  $verdict]
if {$verdict ne "PASS"} {
  exit 1
}
