First complete layout
=====================

The first run to GDS routed clean: detailed routing went through 6610, 1429,
355, 78 and 46 violations to 0. Global routing left 5 edges over the
adjusted capacity, all with free tracks.

=======================  =========  ===============  ===========  ===========
Stage                    WNS (ps,   Hold SS / FF     Cell area    Utilization
                         SS)        (ps)             (um2)
=======================  =========  ===============  ===========  ===========
placement                134.7      20.6 / 3.5       9443         46%
                                    (ideal clocks)
clock tree, before       89.6       -48.9 / -38.0    9593         46%
repair
clock tree               70.4       27.5 / 10.0      9747         47%
global route             57.5       31.1 / 10.4      9811         48%
route (extracted)        68.7       29.0 / 9.3       9811         48%
=======================  =========  ===============  ===========  ===========

Insertion delay at SS was 331 to 346 ps (mean 337), with 15 ps of register
spread, macros at 351 to 357 ps, and the port registers within 3.8 ps of the
mean.

The loss from placement into the clock tree was 64.4 ps, over the placement
margin of 59 ps. Hold repair at the tree had spent 19 ps of setup
(89.6 to 70.4). After the repair at the tree, a second setup repair now aims
at the placement WNS less the placement margin, plus 5 ps, and hold is then
mended again. TNS was 0 at every stage.
