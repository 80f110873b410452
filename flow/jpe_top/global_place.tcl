set jpe_input 6_pdn
source $::env(JPE_ROOT)/flow/scripts/open.tcl

set_dont_use {sg13g2_lgcp_1 sg13g2_slgcp_1 sg13g2_sighold sg13g2_dfrbp_2}
set_routing_layers -signal Metal2-TopMetal1

# PLACEMENT REGIONS
# Each unit is held beside the pins that it serves. Flops keep their RTL names
# and are found by name. Gates of the flat netlist have lost theirs, so each
# joins the region that every grouped cell in its fanout belongs to.
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set core [$block getCoreArea]
set channels {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "jpe_channel"} { lappend channels [$inst getName] }
}
set channels [lsort -dictionary $channels]
set south_box [[$block findInst [lindex $channels 0]] getBBox]
set north_box [[$block findInst [lindex $channels end]] getBBox]
set column_west [$south_box xMin]
set column_east [$south_box xMax]
set column_bottom [$south_box yMin]
set column_top [$north_box yMax]
set west_middle [expr {$column_west / 2}]
set corner_width [expr {1000 * $dbu}]

# Boxes in database units
set boxes [dict create]
dict set boxes west [list 0 $column_bottom $west_middle $column_top]
dict set boxes north_west [list 0 $column_top [expr {$column_west + $corner_width}] [$core yMax]]
dict set boxes east [list $column_east $column_bottom [$die xMax] $column_top]
dict set boxes south_east [list [expr {[$die xMax] - $corner_width}] [$core yMin] [$die xMax] $column_bottom]
set index 0
foreach name $channels {
  set box [[$block findInst $name] getBBox]
  dict set boxes west_$index [list $west_middle [$box yMin] $column_west [$box yMax]]
  incr index
}

# FLOPS BY NAME
# Each channel's pattern and deskew registers sit beside that channel's pins,
# and the loader and sequencer serve all four from the strip's outer half.
set member [dict create]
# Database names keep the netlist's escaped brackets, which are dropped here.
foreach inst [$block getInsts] {
  set name [$inst getName]
  set plain [string map {\\ {}} $name]
  if {[regexp {^pattern\[([0-9]+)\]} $plain -> bit]} {
    dict set member $name west_[expr {$bit / 20}]
  } elseif {[regexp {^u_deskew\.g_channel\[([0-9])\]\.} $plain -> channel]} {
    dict set member $name west_$channel
  } elseif {[regexp {^u_(loader|deskew|sequencer)\.} $plain]} {
    dict set member $name west
  } elseif {[regexp {^u_(ring_master|core_reset_sync|ring_reset_sync)\.} $plain]} {
    dict set member $name north_west
  } elseif {[regexp {^u_out_format\.} $plain]} {
    dict set member $name east
  } elseif {[regexp {^u_(mbist|mbist_sync)\.} $plain]} {
    dict set member $name south_east
  }
}

# GATES BY FANOUT
# One logic level is added a pass, backwards from the flops.
for {set pass 0} {$pass < 20} {incr pass} {
  set joined 0
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $member $name] || [[$inst getMaster] isBlock]} continue
    set targets {}
    foreach iterm [$inst getITerms] {
      if {[$iterm getIoType] ne "OUTPUT" || [$iterm getNet] eq "NULL"} continue
      foreach load [[$iterm getNet] getITerms] {
        set load_name [[$load getInst] getName]
        if {$load_name eq $name} continue
        if {[dict exists $member $load_name]} {
          lappend targets [dict get $member $load_name]
        } else {
          lappend targets none
        }
      }
    }
    set targets [lsort -unique $targets]
    if {[llength $targets] == 1 && $targets ne "none"} {
      dict set member $name $targets
      incr joined
    }
  }
  if {$joined == 0} break
}

# GROUPS
dict for {name box} $boxes {
  set members [dict filter $member value $name]
  if {[dict size $members] == 0} {
    error "region $name has no cells"
  }
  set region [odb::dbRegion_create $block $name]
  odb::dbBox_create $region {*}$box
  set group [odb::dbGroup_create $region $name]
  foreach inst_name [dict keys $members] {
    $group addInst [$block findInst $inst_name]
  }
  puts [format "Region %s: %d cells in (%.1f %.1f) (%.1f %.1f) um" $name [dict size $members] \
    {*}[lmap value $box {expr {double($value) / $dbu}}]]
}

# GLOBAL PLACEMENT
# Not timing driven: with regions its trial buffering stops on a net whose
# cells all start at one region's centre (RSZ-2008). The placer also counts
# every placement blockage against each region (GPL-0301), so the channels
# between partitions are kept free by their cut rows alone.
global_placement -density 0.62 -routability_driven -pad_left 1 -pad_right 1

# The regions steer the global placement only. The legalizer crashes on
# grouped cells with padding (in checkPadding), and the tree and repair
# buffers that come later join no group.
foreach group [$block getGroups] {
  odb::dbGroup_destroy $group
}
foreach region [$block getRegions] {
  odb::dbRegion_destroy $region
}

# REPORTS
# The high fanout nets are buffered only in the next stages, so no timing is
# reported here.
report_design_area
write_db $::env(JPE_BUILD)/7_global_place.odb
