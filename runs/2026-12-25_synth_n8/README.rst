First synthesis at eight streams
================================

The first synthesis of the whole block (commit a38084c, ``NUM_STREAMS`` = 8,
slow corner, 10 ns and 8.695 ns clocks) gave 65,808 cells, 12,486 of them
flops, and 1,107,802 um2 of standard cells beside 1,205,201 um2 of SRAM.
``units.rpt`` beside this file holds the count per unit.

The specification's estimate was about 31,000 cells. The units that exceed
their estimate most are the interpolator (17,320 against 7,000: six 23 x 16
multiply-adds and the per-stream history), the timestamp mapper (10,760
against 4,500: the exact 64-bit position with two digit-serial products and
the per-stream selects of epoch, rate and K) and the scheduler and sequence
checker (9,156 and 8,821 against 3,500 and 3,000: per-stream state at full
index width, counters and their snapshot copies).

Each stream costs about 4,200 cells, so a second synthesis at six streams
gave 57,408. Six is the stream count within the accepted range of 6 to 10
that comes nearest the estimate, and the block is built with it. The
aggregate rate of 90 MS/s is then 15 MS/s a stream.

========================  ========  ========
run                       streams   cells
========================  ========  ========
synthesis, a38084c        8         65,808
synthesis, six streams    6         57,408
========================  ========  ========
