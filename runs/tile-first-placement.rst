Tile, first placements
======================

The first placement of the full tile on the designed floorplan (46% at the
floorplan, four bank groups in the quadrants) used RVT and LVT cells only. It
missed the 1.0 GHz clock at SS in func mode.

============  =========  ==========  =====================================
run           WNS (ps)   TNS (ps)    cells allowed in repair
============  =========  ==========  =====================================
first         -29.2      -1,975      RVT, LVT
second        +8.4       0           RVT, LVT, SLVT
============  =========  ==========  =====================================

The failing endpoints were the configuration ring's read-data registers and
the scalar switch's west outputs, each with one port buffer and several logic
levels on a path that the tile budget gives 300 ps (input) or 250 ps
(output). The specification allows up to 35% SLVT cells, so repair was
allowed to use them. The placed tile then met timing with 4.1% SLVT cells.
Nothing else changed between the two runs.

Unchecked at this stage: hold (clocks ideal), routing, power.
