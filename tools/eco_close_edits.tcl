# Hook of the tile ECO: legalize the new cells around the locked ones, then route the changed nets in detail
detailed_placement
check_placement
set result [follow_edits -detailed -route_args [list -output_drc $out/reports/eco_drc.rpt]]
puts "eco: after the edits $result"
global_route -end_incremental
