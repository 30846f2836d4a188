# Scan flop swap

set scan_enable_port [$block findBTerm $cfg(scan.enable)]
if {$scan_enable_port eq "NULL"} {
    error "scan: no port $cfg(scan.enable)"
}
set scan_enable [$scan_enable_port getNet]
if {$scan_enable eq "NULL"} {
    set scan_enable [odb::dbNet_create $block $cfg(scan.enable)]
    $scan_enable_port connect $scan_enable
}

# Swap each plain flop for its scan twin; asynchronous-clear flops have none and stay
set swapped 0
set kept 0
set db [ord::get_db]
foreach inst [$block getInsts] {
    set name [[$inst getMaster] getName]
    if {[regexp {^DFF([HL])QNx([0-9])_ASAP7_75t_R$} $name -> edge drive]} {
        set twin [$db findMaster SDF${edge}x${drive}_ASAP7_75t_R]
        if {$twin eq "NULL"} {
            error "scan: no scan twin for $name"
        }
        set nets {}
        foreach pin {D CLK QN} {
            dict set nets $pin [[$inst findITerm $pin] getNet]
        }
        set inst_name [$inst getName]
        set placement [$inst getLocation]
        $inst rename "${inst_name}__plain"
        set scan [odb::dbInst_create $block $twin $inst_name]
        dict for {pin net} $nets {
            if {$net ne "NULL"} {
                [$scan findITerm $pin] connect $net
            }
        }
        [$scan findITerm SE] connect $scan_enable
        odb::dbInst_destroy $inst
        incr swapped
    } elseif {[regexp {^(DFF|SDF|DHL|DLL)} $name]} {
        incr kept
        puts "scan: $name [$inst getName] stays out of the chains"
    }
}
global_connect
puts "scan: $swapped flops swapped for scan flops, $kept other sequential cells"
