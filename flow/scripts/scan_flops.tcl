# Scan flops

# The flops are swapped in the database because scan_replace crashes on ASAP7.
# Reset synchronizer stages stay plain flops and out of the chains.
set block [ord::get_db_block]
set database [ord::get_db]
set scan_enable [$block findNet scan_en]
if {$scan_enable eq "NULL"} {
    error "scan_flops: no scan_en net"
}
set synchronizer_stages {stage1 stage2}

set swapped 0
set kept {}
foreach inst [$block getInsts] {
    set master_name [[$inst getMaster] getName]
    if {![regexp {^DFF([HL])QNx(\d)_ASAP7_75t_(\w+)$} $master_name -> edge drive flavor]} {
        if {[regexp {^DFF} $master_name]} {
            error "scan_flops: [$inst getName] is a $master_name, which has no scan twin"
        }
        continue
    }
    set name [$inst getName]
    set synchronizer 0
    foreach stage $synchronizer_stages {
        if {[string match u_clock_reset/* $name] && [string first $stage $name] >= 0} {
            set synchronizer 1
        }
    }
    if {$synchronizer} {
        lappend kept $name
        continue
    }

    # Replace the flop by its scan twin under the same name
    # swapMaster refuses masters with more pins, so the twin is a new instance.
    # SI shares the D net until the chains are stitched, so no input floats and no path is added.
    set twin [$database findMaster SDF${edge}x${drive}_ASAP7_75t_$flavor]
    if {$twin eq "NULL"} {
        error "scan_flops: no scan twin for $master_name"
    }
    set nets {}
    foreach pin {D CLK QN} {
        dict set nets $pin [[$inst findITerm $pin] getNet]
    }
    odb::dbInst_destroy $inst
    set scan_flop [odb::dbInst_create $block $twin $name]
    dict for {pin net} $nets {
        if {$net ne "NULL"} {
            [$scan_flop findITerm $pin] connect $net
        }
    }
    [$scan_flop findITerm SI] connect [dict get $nets D]
    [$scan_flop findITerm SE] connect $scan_enable
    incr swapped
}
puts "scan_flops: $swapped flops swapped for scan flops, [llength $kept] synchronizer flops kept"
foreach name $kept {
    puts "scan_flops: kept $name"
}
