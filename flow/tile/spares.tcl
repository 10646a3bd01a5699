source [file join [file dirname [info script]] .. spare.tcl]

# spare groups on the grid
# read with the placed stage, before the chains are stitched; the flip-flops take clk ahead
# of every clock gate
set core [[ord::get_db_block] getCoreArea]
lassign $spare_grid spare_columns spare_rows
set clock_net [[[ord::get_db_block] findBTerm clk] getNet]
set spare_cells {}
for {set row 0} {$row < $spare_rows} {incr row} {
  for {set column 0} {$column < $spare_columns} {incr column} {
    set group [format g%02d [expr {$row * $spare_columns + $column}]]
    set x [expr {[$core xMin] + round(($column + 0.5) * [$core dx] / $spare_columns)}]
    set y [expr {[$core yMin] + round(($row + 0.5) * [$core dy] / $spare_rows)}]
    set cells [create_spare_group $group $clock_net 1 0]
    place_spare_group $cells $x $y
    lappend spare_cells {*}$cells
  }
}
set spare_flops [lsearch -all -inline -glob [lmap inst $spare_cells { $inst getName }] spare_*_sdff]
set spare_flops [lmap name $spare_flops { [ord::get_db_block] findInst $name }]
puts "spares: [llength $spare_cells] cells in [expr {$spare_rows * $spare_columns}] groups, [llength $spare_flops] scan flip-flops"
