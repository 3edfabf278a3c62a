# Metal fill, by layer: GDS layer, shapes as width and height in um (tried in
# this order), space between fill shapes and space to other metal. The kit's
# fill rules ask for shapes 1 to 5 um wide (10 um on TopMetal1, at least 5),
# 0.42 um apart and 0.42 um from metal (3 um on TopMetal1). Metal1 shapes are
# 2.5 um tall at most, so that they fit between the rails of a 3.78 um row.
# TopMetal2 is the chip's and gets no fill.
set fill_datatype 22
set fill_outline_space 0.5
set fill_rules {
    Metal1    {8   {{5.0 2.5} {3.0 2.5} {2.0 2.5} {1.0 2.5} {2.0 2.0} {1.0 1.0}} 0.42 0.42}
    Metal2    {10  {{4.72 5.0} {3.76 5.0} {2.80 5.0} {1.84 5.0} {1.36 5.0} {1.0 5.0} {4.72 2.0} {1.84 2.0}
                    {1.36 2.0} {1.0 2.0} {1.36 1.0} {1.0 1.0}} 0.42 0.42}
    Metal3    {30  {{5.0 4.84} {5.0 4.0} {5.0 3.16} {5.0 2.32} {5.0 1.90} {5.0 1.48} {5.0 1.06} {2.0 1.48}
                    {2.0 1.06} {1.0 1.48} {1.0 1.06} {1.0 1.0}} 0.42 0.42}
    Metal4    {50  {{4.72 5.0} {3.76 5.0} {2.80 5.0} {1.84 5.0} {1.36 5.0} {1.0 5.0} {4.72 2.0} {1.84 2.0}
                    {1.36 2.0} {1.0 2.0} {1.36 1.0} {1.0 1.0}} 0.42 0.42}
    Metal5    {67  {{5.0 4.84} {5.0 4.0} {5.0 3.16} {5.0 2.32} {5.0 1.90} {5.0 1.48} {5.0 1.06} {2.0 1.48}
                    {2.0 1.06} {1.0 1.48} {1.0 1.06} {1.0 1.0}} 0.42 0.42}
    TopMetal1 {126 {{10.0 10.0} {5.0 10.0} {10.0 5.0} {5.0 5.0}} 3.0 3.0}
}
# Fill is taken out again within this distance of a clock trunk's wires on the
# same layer, because the trunks' double spacing equals the kit's fill space
set fill_trunk_space 2.0
