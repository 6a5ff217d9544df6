# Lane regions

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Once released, the boxes are only kept as a property.
if {[odb::dbStringProperty_find $block lane_regions] ne "NULL"} {
    return
}

# Release before buffering
# Legalization treats every region as a fence, and the cells that repair, the
# clock tree and the ECO add join no group, so it would push them out of the
# lanes. The regions go once global placement has placed the lanes, and their
# boxes stay as a block property for the floorplan check and the picture.
if {[llength [$block getRegions]]} {
    set boxes {}
    foreach region [$block getRegions] {
        if {![string match lane* [$region getName]]} {
            continue
        }
        set box [lindex [$region getBoundaries] 0]
        lappend boxes [$region getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]
        puts "Lane regions: released [$region getName], [llength [$region getRegionInsts]] cells"
        foreach group [$region getGroups] {
            odb::dbGroup_destroy $group
        }
        foreach inst [$region getRegionInsts] {
            $region removeInst $inst
        }
        odb::dbRegion_destroy $region
    }
    odb::dbStringProperty_create $block lane_regions $boxes
    return
}


# Cells and nets
# Synthesis names registers and clock gates only, so a lane's gates are found
# through its nets. The nets are read once, as lists of their cells.
set core_cells [dict create]
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getType] eq "CORE"} {
        dict set core_cells $inst 1
    }
}
set net_cells {}
foreach net [$block getNets] {
    if {[$net getSigType] ne "SIGNAL"} {
        continue
    }
    set cells {}
    foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        if {[dict exists $core_cells $inst]} {
            lappend cells $inst
        }
    }
    if {[llength $cells] > 1} {
        lappend net_cells $cells
    }
}

# Named cells
# -1 marks the cells of other units.
set label [dict create]
set frontier {}
dict for {inst flag} $core_cells {
    set name [$inst getName]
    if {[regexp {^u_solver\.g_lane\\?\[(\d+)\\?\]\.u_lane\.} $name -> lane]} {
        dict set label $inst $lane
        lappend frontier $inst
    } elseif {[regexp {^u_[a-z_]+\.} $name]} {
        dict set label $inst -1
        lappend frontier $inst
    }
}

# Gates by their neighbours
# Each wave labels the unnamed cells next to the last wave's, by majority over
# nets of at most 16 cells, so broadcast, clock and reset nets take no part.
# A tie between lanes, or more votes from other units, leaves a gate to the
# top level.
set fanout_limit 16
set neighbours [dict create]
foreach cells $net_cells {
    if {[llength $cells] <= $fanout_limit} {
        foreach inst $cells {
            dict lappend neighbours $inst {*}$cells
        }
    }
}
while {[llength $frontier]} {
    set votes [dict create]
    foreach inst $frontier {
        if {![dict exists $neighbours $inst]} {
            continue
        }
        set lane [dict get $label $inst]
        foreach neighbour [dict get $neighbours $inst] {
            if {![dict exists $label $neighbour]} {
                dict lappend votes $neighbour $lane
            }
        }
    }
    set frontier {}
    dict for {inst lanes} $votes {
        set count [dict create]
        foreach lane $lanes {
            dict incr count $lane
        }
        set best -1
        set best_votes 0
        set tied 0
        dict for {lane number} $count {
            if {$lane < 0} {
                continue
            }
            if {$number > $best_votes} {
                set best $lane
                set best_votes $number
                set tied 0
            } elseif {$number == $best_votes} {
                set tied 1
            }
        }
        if {$tied || ([dict exists $count -1] && [dict get $count -1] > $best_votes)} {
            set best -1
        }
        dict set label $inst $best
        lappend frontier $inst
    }
}

# Lane areas and links to the rest
# A link is a net between a lane's cell and a cell of another unit or lane,
# which measures how much of the lane's traffic runs to solver control, the
# memory ports and the drain.
set members [dict create]
set area [dict create]
set links [dict create]
dict for {inst lane} $label {
    if {$lane < 0} {
        continue
    }
    dict lappend members $lane $inst
    set master [$inst getMaster]
    set cell_area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
    if {[dict exists $area $lane]} {
        set cell_area [expr {$cell_area + [dict get $area $lane]}]
    }
    dict set area $lane $cell_area
}
foreach cells $net_cells {
    set lanes {}
    set outside 0
    foreach inst $cells {
        if {![dict exists $label $inst] || [dict get $label $inst] < 0} {
            set outside 1
        } elseif {[dict get $label $inst] ni $lanes} {
            lappend lanes [dict get $label $inst]
        }
    }
    if {$outside || [llength $lanes] > 1} {
        foreach lane $lanes {
            dict incr links $lane
        }
    }
}
set lanes [lsort -integer [dict keys $members]]
foreach lane $lanes {
    puts [format "Lane regions: lane %d has %d cells, %.0f um2, %d links to other units" \
        $lane [llength [dict get $members $lane]] [dict get $area $lane] [expr {[dict exists $links $lane] ? [dict get $links $lane] : 0}]]
}
if {[llength $lanes] != 3} {
    utl::error FLW 931 "expected three lanes, found [llength $lanes]"
}

proc find_memory {pattern} {
    foreach inst [[ord::get_db_block] getInsts] {
        if {[[$inst getMaster] getType] eq "BLOCK" && [string match $pattern [$inst getName]]} {
            return [$inst getBBox]
        }
    }
    utl::error FLW 932 "no memory matches $pattern"
}
set pmem0 [find_memory *u_pmem0*]
set fmem0 [find_memory *u_fmem0*]

# Places
# Solver control, the rsqrt unit and the factor stream serve all three lanes,
# so they sit where the arms meet, between the factor memories' pins and the
# matrix memories' port channel. The lanes take three boxes around that hub:
# the middle one under the port channel up to the factor memories' pin room,
# one in the southwest and one in the northwest beside pmem0. A band under
# the matrix memories (15.5 um deep over the middle box, 8.5 um over the
# southwest one), a 7 um channel between the two southern boxes and a strip
# along the west and south edges are left for the shared logic, the buffers
# and the port buffers. Each box is about 78 um square, which puts a lane at
# about two thirds of its area once the blockages are taken off. Larger
# boxes failed in global placement: over the whole west arm, with 2.7 um
# between them and no band, its routability estimate rose to 3.9 (R1: 1.0)
# and its wire length fourteen times (R2, stopped), and with the north box
# alone reaching the west strip (its lane at 52%) it stopped on divergence in
# one region (GPL-0307, R3).
set core [$block getCoreArea]
set site_width 54
set row_height 270

proc snap {value step origin} {
    return [expr {$origin + round(double($value - $origin) / $step) * $step}]
}

set strip [expr {10 * $row_height}]
set west [expr {[$core xMin] + $strip}]
set south [expr {[$core yMin] + $strip / 2}]
set split_west [expr {[$core xMin] + 72920}]
set middle_west [expr {$split_west + 7000}]
set places [dict create]
dict set places middle [list $middle_west $south [expr {[$fmem0 xMin] - 5700}] [expr {[$pmem0 yMin] - 15500}]]
dict set places north [list [expr {[$pmem0 xMin] - 83100}] [expr {[$pmem0 yMin] + 6500}] \
    [expr {[$pmem0 xMin] - 6000}] [$core yMax]]
dict set places southwest [list $west $south $split_west [expr {[$pmem0 yMin] - 8500}]]
dict for {place box} $places {
    lassign $box x1 y1 x2 y2
    dict set places $place [list [snap $x1 $site_width [$core xMin]] [snap $y1 $row_height [$core yMin]] \
        [snap $x2 $site_width [$core xMin]] [snap $y2 $row_height [$core yMin]]]
}
set order [lsort -integer -decreasing -stride 2 -index 1 [concat {*}[lmap lane $lanes {list $lane [expr {[dict exists $links $lane] ? [dict get $links $lane] : 0}]}]]]
set ranked [lmap {lane count} $order {set lane}]

# Global placement takes the partial blockages of the whole core off each
# region's area, at their blocked share, so the fill is judged without them.
set blocked 0.0
foreach blockage [$block getBlockages] {
    set box [$blockage getBBox]
    set blocked [expr {$blocked + double([$box getDX]) * [$box getDY] * (100 - [$blockage getMaxDensity]) / 100 / $dbu / $dbu}]
}
puts [format "Lane regions: blockages take %.0f um2 off each region" $blocked]

# Regions and groups
foreach lane $ranked place [dict keys $places] {
    lassign [dict get $places $place] x1 y1 x2 y2
    set region_area [expr {double($x2 - $x1) * ($y2 - $y1) / $dbu / $dbu}]
    set fill [expr {[dict get $area $lane] / ($region_area - $blocked)}]
    if {$fill > 0.78} {
        utl::error FLW 934 [format "lane %d fills %.0f%% of the %s place" $lane [expr {100 * $fill}] $place]
    }
    set region [odb::dbRegion_create $block lane$lane]
    $region setRegionType INCLUSIVE
    odb::dbBox_create $region $x1 $y1 $x2 $y2
    set group [odb::dbGroup_create $region lane$lane]
    foreach inst [dict get $members $lane] {
        $group addInst $inst
        $region addInst $inst
    }
    puts [format "Lane regions: lane %d %s (%.3f %.3f) (%.3f %.3f) um, %.0f um2, fill %.1f%%" \
        $lane $place [expr {double($x1) / $dbu}] [expr {double($y1) / $dbu}] \
        [expr {double($x2) / $dbu}] [expr {double($y2) / $dbu}] $region_area [expr {100 * $fill}]]
}
