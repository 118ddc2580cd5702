# A copy of a routed database in which the core_clk rise, the trunk net
# from the root up to the first level, has lost its non-default rule, so
# that the trunk report must fail on it. TRUNK_SOURCE names the routed
# database and TRUNK_COPY the copy.

read_db $::env(TRUNK_SOURCE)
source flow/lib/query.tcl
source flow/lib/scan.tcl
source flow/lib/clock.tcl

foreach {net role} [trunk_nets core_clk] {
    if {$role eq "rise"} { set rise $net }
}
$rise setNonDefaultRule NULL
puts "bad trunks: [$rise getName] without its rule"
write_db $::env(TRUNK_COPY)
