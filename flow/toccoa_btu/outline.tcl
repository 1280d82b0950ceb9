# Slice columns and rows inside the block outline
set block [ord::get_db_block]
set core [$block getCoreArea]
set dbu [$block getDefUnits]
set slice_master [[ord::get_db] findMaster btu_slice]
set slice_width [$slice_master getWidth]
set slice_height [$slice_master getHeight]

# Columns on a 0.432 um grid, a whole number of sites and of M3 and M5 tracks
set column_grid [expr {round(0.432 * $dbu)}]
set row_height [expr {round(0.27 * $dbu)}]
set west [$core xMin]
set east [expr {(([$core xMax] - $slice_width - $west) / $column_grid) * $column_grid + $west}]
set middle [expr {$west + (($east - $west) / 2 / $column_grid) * $column_grid}]
set columns [list $west $middle $east]

# North row below the port strip, on a row boundary
set strip [expr {round($::env(PORT_STRIP_UM) * $dbu)}]
set south [$core yMin]
set north [expr {(([$core yMax] - $strip - $slice_height - $south) / $row_height) * $row_height + $south}]
set spine [list [expr {$south + $slice_height}] $north]
