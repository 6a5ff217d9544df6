# Port buffers for the scan ports
#
# The stock port buffering runs before the chains are stitched, when the
# scan ports are still unconnected, so the chains meet scan_in and scan_out
# without a buffer. Each such port gets one here, placed at the port.

set block [ord::get_db_block]
set port_buffer [[ord::get_db] findMaster BUFx4_ASAP7_75t_L]
set core [$block getCoreArea]
set buffered 0
foreach bterm [$block getBTerms] {
    set name [$bterm getName]
    if {![string match scan_in* $name] && ![string match scan_out* $name]} {
        continue
    }
    set net [$bterm getNet]
    if {$net eq "NULL"} {
        continue
    }
    set iterms [$net getITerms]
    if {[llength $iterms] == 1 && [string match BUF* [[[[lindex $iterms 0] getInst] getMaster] getName]]} {
        continue
    }

    # Buffer beside the port, inside the core
    lassign [$bterm getFirstPinLocation] found x y
    set x [expr {max([$core xMin], min($x, [$core xMax] - [$port_buffer getWidth]))}]
    set y [expr {max([$core yMin], min($y, [$core yMax] - [$port_buffer getHeight]))}]
    set buffer [odb::dbInst_create $block $port_buffer "port_buffer_[incr buffered]"]
    set new_net [odb::dbNet_create $block "port_buffer_${buffered}_net"]
    if {[$bterm getIoType] eq "INPUT"} {
        foreach iterm $iterms {
            $iterm disconnect
            $iterm connect $new_net
        }
        [$buffer findITerm A] connect $net
        [$buffer findITerm Y] connect $new_net
    } else {
        # The port keeps its net, so that no other net carries its name
        foreach iterm $iterms {
            $iterm disconnect
            $iterm connect $new_net
        }
        [$buffer findITerm A] connect $new_net
        [$buffer findITerm Y] connect $net
    }
    $buffer setLocation $x $y
    $buffer setPlacementStatus PLACED
}
puts "Port buffers: $buffered scan ports buffered"
