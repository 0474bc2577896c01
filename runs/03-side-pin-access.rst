Side pin access
===============

Global routing stopped because the router found no access point on the
``scan_in`` and ``scan_out`` pins: 32 side pins had none.

The pin plan gave the M4 pins on the west and east edges the size of a pin
on the vertical layer, 24 nm in x and 96 nm in y, which lies across the M4
direction. The side pins now take the reversed size, long in x, so that the
router enters them along M4.

=========  ===========================  ================================
Run        Side pin size (x by y)       Pins without access
=========  ===========================  ================================
before     0.024 um by 0.096 um         32 of 32
after      0.096 um by 0.024 um         0
=========  ===========================  ================================

Only the global route of this run was checked. Detailed routing was reached
in the next runs.
