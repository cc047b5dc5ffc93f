# Clock insertion budgets in ps, published in the integration notes

# Tile: mean arrival at the tile's registers from its clock pin, with no
# driver on the pin, as the tile's timing views are written
set tile_insertion_budget {slow 225.0 typical 165.0 fast 131.0}
set tile_insertion_tolerance 5.0

# Block: mean arrival at the top's own registers from core_clk, with the
# constraints' driver on the pin, which the port budgets count from. The
# constraints widen every port budget by the tolerance.
set block_insertion_budget {slow 465.0 typical 355.0 fast 293.0}
set block_insertion_tolerance 3.0
