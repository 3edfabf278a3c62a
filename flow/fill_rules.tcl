# Metal fill, by layer: GDS layer, shapes as width and height in um (tried in
# this order), space between fill shapes and space to other metal. The kit's
# layout rules (MFil.a1 to MFil.c, TM1Fil.a to TM1Fil.c) ask for shapes 1 to
# 5 um wide (5 to 10 um on TopMetal1), 0.42 um apart and at least 0.42 um from
# metal (3 um on TopMetal1). Its KLayout deck's 2.0 and 0.6 um are not the
# document's. Metal1 shapes are 2.5 um tall at most, so that they fit between
# the rails of a 3.78 um row. TopMetal2 is the chip's and gets no fill.
#
# Metal2 to Metal5 are packed in bands along their routing channels by
# scripts/fill_pack.py, to the same rules. The fill command's own grid leaves
# Metal2 and Metal3 under the kit's 35% whatever its shape list, and 4 to 5
# points of Metal4 and Metal5 empty, which the bands fill; the keep-away
# corridors below cost about that much.
#
# Metal4 and Metal5 keep fill 0.63 um from their metal, where fill as ground adds
# about half of what it adds at 0.42 um to a wire beside it. Metal2 and Metal3
# stay at 0.42 um, because a wider space takes both under the kit's 35%.
set fill_packed_layers {Metal2 Metal3 Metal4 Metal5}
set fill_datatype 22
set fill_outline_space 0.5
set fill_rules {
    Metal1    {8   {{5.0 2.5} {3.0 2.5} {2.0 2.5} {1.0 2.5} {2.0 2.0} {1.0 1.0}} 0.42 0.42}
    Metal2    {10  {} 0.42 0.42}
    Metal3    {30  {} 0.42 0.42}
    Metal4    {50  {} 0.42 0.63}
    Metal5    {67  {} 0.42 0.63}
    TopMetal1 {126 {{10.0 10.0} {5.0 10.0} {10.0 5.0} {5.0 5.0}} 3.0 3.0}
}
# Fill keeps this distance from a clock trunk's wires on their own layer, and
# the side distance on the layers next to it, because the trunks' double
# spacing equals the kit's fill space. The trunk nets run down through the
# clock gates to the leaf buffers, so they cover much of Metal3 and Metal4:
# 1 and 0.5 um keep those layers over the 36% target, where a few um of
# corridor takes them under the kit's 35% minimum.
set fill_trunk_space 1.0
set fill_trunk_reach 1
set fill_trunk_side_space 0.5

# Nets of the slow setup paths under fill-aware timing keep fill away by tier:
# under each slack, at this distance on their own layers, and on this many
# layers below and above at the last distance. The tiers are found again in each of fill_path_rounds rounds,
# the second one from the second round on.
# The worst paths need a wide column, because fill several um away still slows
# their long, weakly driven nets and the launch clock, and Metal3 cannot give
# such a column to every path under 0.15 ns.
set fill_path_tiers {
    {0.15 3.0 1 1.5}
    {0.08 6.0 5 6.0}
}
set fill_path_rounds 3
