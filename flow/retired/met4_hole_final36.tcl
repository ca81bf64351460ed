# Met4 hole reroute of final-36

# The final stage ran these lines after load_stage 07_route from a8096aa (final-37) to 26e3529.
# The sign-off's DRC found a met4 hole under 0.2 um2 (rule m4.7) between net5804's L and the end
# of net432 on the same track of final-36, which the router's own check does not see. Net names
# belong to that layout alone, so the flow no longer runs this.
set block [ord::get_db_block]
global_route -start_incremental
foreach name {net5804 net432} {
  set net [$block findNet $name]
  if {$net ne "NULL" && [$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
    puts "finish: $name routed again"
  }
}
global_route -end_incremental
detailed_route -output_drc $flow_dir/08_final.drc.rpt -droute_end_iter 64 -verbose 1
