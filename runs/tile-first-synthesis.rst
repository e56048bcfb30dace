Tile first synthesis
====================

The first synthesis of the whole tile with its real soft-cap unit, at SS
with RVT, LVT and SLVT offered, flops and clock gates on RVT, every
register kept and the units kept as groups for counting (``make
tile-synth``).

=====================  ======  =====
unit                   cells   flops
=====================  ======  =====
soft-cap unit          19,245  2,339
dP engine              7,026   978
S engine               7,008   979
row store              6,858   4,448
edge and clock gates   875     573
total                  41,012  9,317
=====================  ======  =====

The count decided two things. Eight such tiles and the 19,121-cell top come
to 347,217 cells, so W stays 8 (W = 16 would come to about 450,000 by the
same counts), and the planned tile size becomes 41,000. The area, 6,086
um2 or 6,765 um2 with every flop at its scan twin's size, gave the first
outline of 131.328 x 79.488 um at 68%. Later changes to the soft-cap unit
and the dot engines took the synthesis to 42,074 cells and 7,047 um2 with
scan, and the outline to 131.328 x 82.944 um.

Synthesis's own estimate missed the clock by 150 ps (TNS −891 ps), on
paths inside the soft-cap unit::

    Endpoint u_softcap/u_slope/cross_product[23]$_DFF_P_/D, slack -80.4210
    Startpoint u_softcap/u_tanh/out_t[2]$_DFF_P_/CLK, rising edge of clk

The soft-cap stages were then rebalanced and the slope's square split in
halves, which closed the unit at synthesis on RVT with LVT (the stage table
is in *Kamsack-ABE tile pipeline*). On RVT alone the tile still misses by
about 72 ps, so the tile relies on LVT there.
