# No cell may be added or moved
set eco_cell_budget 0
