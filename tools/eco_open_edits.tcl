# Hook of the tile ECO: open the router's edit session before the netlist changes
puts "eco: before the edits [follow_edits]"
