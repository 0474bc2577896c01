Macro clocks on the register tree
=================================

The clock tree was built with the macros' ``rclk`` and ``wclk`` pins taken
off the clock net, and each macro was hung afterwards on the input net of the
nearest leaf buffer. The macros were then clocked late, from 375 to 469 ps at
SS, against 324 to 437 ps at the registers::

    u_bank0.u_sram3 rclk (clk ^) r 404.39:469.43   (registers 324 to 357)
    3 BUFx3_ASAP7_75t_R drv-net clknet_0__11058_   (a net below a clock gate)

The search for the nearest leaf looked at every driver of a register clock
pin, so some macros were hung on trees behind clock gates, whose clock
stops with the gate, and on weak buffers. The fix walks the ungated tree from
``u_clock_mux.u_mux`` through buffers only, and gives each macro a
``BUFx12f`` of its own beside the nearest ungated leaf, placed in the channel
next to the macro's pins.

===========  ================  ===============================  ==============
Tree         Macros (SS)       Registers (SS)                   Hold buffers
===========  ================  ===============================  ==============
before       375 to 469 ps     324 to 437 ps (macros counted)   2504
after        342 to 374 ps     319 to 356 ps                    2065
===========  ================  ===============================  ==============

The tree builder also copied the clock mux (an ``AO22``) into the branches,
which left ``u_clock_mux.u_mux`` driving no ungated leaf. Gate copies are
now turned off for the tree. Hold at FF was not read in this run.
