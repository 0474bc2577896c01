Macro pin stripes off the tracks
================================

The first detailed route left 522 markers, all on M4::

    Violations left: 249 Metal Spacing on M4, 105 Lef58SpacingEndOfLine on M4, 77 Lef58EolKeepOut on M4,
      53 Corner Spacing on M4, 38 Short on M4.
      19 at ( 127.60 54.82 ) - ( 127.62 56.14 ): pins or wires hemmed in by obstructions or supply wires

Every marker lay on the pin stripes of the two lane pair 2 macros, at
x 127.6 and 143.9 um. Only there did an M3 track fall inside the 24 nm pins,
so the router entered them by a via on the pin, which broke spacing to the
macro's supply pins beside it. At the other pairs the pins were reached
along M4.

The macro placement now moves each lane pair by whole sites, least first,
until no M3 or M5 track crosses either pin stripe. Pair 0 moved by 6 sites
and pair 2 by -3 sites.

=========  ====================  ===================================
Run        Markers left (M4)     Pairs with a track over a pin stripe
=========  ====================  ===================================
before     522                   1 (lane pair 2)
after      0                     0
=========  ====================  ===================================

The figure after the fix is that of the first complete layout, which
followed.
