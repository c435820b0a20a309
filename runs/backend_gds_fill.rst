Activ and GatPoly fill in the GDS
=================================

The GDS stage streams the final DEF with the cells' layouts, adds the kit's seal ring and runs the
kit's metal fill, which fills Metal1 to TopMetal2 inside the seal ring in about five minutes on this
die. The kit's Activ and GatPoly fill is left out, since on a die of this size it runs for far longer
than a flow can wait, and the merge lays its own tiles instead.

The stage was tried on the clock-tree database, since no placement routes yet, and the kit's
density deck was run on each result. The first try had no filler cells in the rows and a smaller
tile (a 3.4 um Activ square and one 4.2 x 0.8 um GatPoly bar), and both base layers missed their
global minimum:

::

    Activ      Density % = 31.94%  [Min = 35.00%,  Max = 55.00%]
    GatPoly    Density % =  9.71%  [Min = 15.00%]
    Violated rules are : {'GFil.g', 'AFil.g'}

The kit's filler cells hold Activ and GatPoly themselves (28% and 28% of a ``sg13g2_fill_8``), so the
rows need nothing more once they are filled. The merge fills the room that no cell takes, outside
the rows and inside the seal ring, with 5 um tiles of a 3.8 um Activ square crossed by two
4.2 x 1.5 um GatPoly bars, 1.1 um clear of every cell and clear of the front end and its 60 um guard band.

=================================================  ========  ========  ==============
Fill                                               Activ     GatPoly   Rules broken
=================================================  ========  ========  ==============
First tile, no filler cells, 70 um from the edge   31.94%    9.71%     AFil.g, GFil.g
Filler cells, tiles 70 um from the edge            34.18%    15.26%    AFil.g
Filler cells, tiles 45 um from the edge            35.95%    16.80%    GFil.d (12)
Filler cells, tiles 47 um from the edge            36.35%    17.15%    none
=================================================  ========  ========  ==============

The first two rows ran the density rules alone, the last two the filler rules as well.

The first tiles stopped where the bond pads begin, 70 um from the edge. The kit's seal ring ends
36.4 um from the edge, so the band in between takes tiles too, which lifted Activ over its minimum.
At 45 um, the seal ring's corners, which reach 44.8 um into the die, came within 0.6 um of twelve
GatPoly bars (GFil.d asks 1.1 um):

::

    GFil.d 12
        edge-pair: (44.8,2643.022;44.8,2641)/(45.4,2640.6;45.4,2642.1)

At 47 um the kit's density rules and its Activ and GatPoly filler rules pass. The tiles shifted
with the grid's origin, so 34,517 of them fit, against 32,502 at 45 um. Metal1 to Metal5 read 41.6%,
43.4%, 50.3%, 52.5% and 47.2%, and TopMetal1 and TopMetal2 45.8% and 37.9%, all within their limits.

Not yet checked: the densities and the fill rules on a routed layout, where signal metal takes the
place of some metal fill and Metal3 and Metal4 come nearer their 60% maximum, and the kit's full
deck on the final GDS.
