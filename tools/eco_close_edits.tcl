# Hook of the tile ECO: route the changed nets in detail and close the edit session
set result [follow_edits -detailed -route_args [list -output_drc $out/reports/eco_drc.rpt]]
puts "eco: after the edits $result"
global_route -end_incremental
