Run 4: bank clocks on the register tree
=======================================

The clock tree stage takes the bank clock pins off ``core_clk`` before the
tree is built and hangs them on the register tree afterwards, so that each
bank's clock leads the registers' mean latency. The macro needs 50 ps of hold
on its address, enable and write data pins, and the registers that drive them
sit right beside it, so without a lead every bank input misses hold by about
27 ps at the fast corner. The runs below were judged after the tree, on
placement estimates, with the fast corner's figures unless noted.

The first form put a small buffer beside each bank and fed it from the
nearest tree net. The only ungated tree nets near the banks are leaf nets,
whose latency is close to the mean, so the banks lagged the registers by up to
57 ps. Hold repair then padded the write data and address paths of every bank
with buffers, which pushed the shared write data past setup:

.. code-block:: text

   clock core_clk fast: 8190 registers, insertion 199.7 to 220.7 ps, mean 210.0 ps,
       skew 21.1 ps, 274 port registers within 10.5 ps of the mean, banks -57.0 to 26.6 ps ahead
   8_cts: worst setup slack -12.6 ps, TNS -195.3 ps, worst hold slack -99.3 ps

Feeding the buffer beside the bank from an earlier trunk net hung up to 200 um
of wire on the trunk. That slowed the subtrees below it unevenly, the mean
latency rose from 208 to 249 ps and the skew from 21 to 63 ps.

Each bank now gets a chain of BUFx12f buffers about 90 um apart, the first
standing on the feed net's nearest pin and the last beside the bank pin, so
the tree takes on only one buffer input and the bank pin sees no long wire.
The twelve tree nets that an estimate of the chain's delay ranks best are
tried in turn, and the one measured nearest a lead of 45 ps is kept. With
60 um between buffers the two north-west banks, about 270 um from the tree's
root, reached only 17 to 19 ps. Longer segments and a strong first buffer
brought them to 42 ps. Six chains start at the root net, which slows the whole
tree alike by about 28 ps and leaves the skew as it was.

.. list-table::
   :header-rows: 1

   * - Bank feed
     - Bank lead, fast
     - Skew, fast
     - Setup after repair
     - Hold after repair
   * - Buffer beside the bank, nearest leaf net
     - -57.0 to 26.6 ps
     - 21.1 ps
     - -12.6 ps
     - -99.3 ps
   * - Buffer beside the bank, trunk net
     - 31.6 to 99.4 ps
     - 63.2 ps
     - -169.2 ps
     - -1.7 ps
   * - Chains, 60 um segments
     - 18.2 to 54.2 ps
     - 22.2 ps
     - 9.1 ps
     - 5.0 ps
   * - Chains, 90 um segments, strong first buffer
     - 42.5 to 75.7 ps
     - 24.0 ps
     - 5.2 ps
     - 5.0 ps

The last two rows are on the placement that followed the change of the M5
straps in run 6, whose mean latency is about 25 ps lower. Skew is the tree's
before repair. At the slow corner the same chains lead by 77 to 124 ps, which the setup
paths into the banks absorb. Clock slew stays under 35 ps at the typical
corner, and the registers on port paths lie within 11 ps of the mean at every
corner.

Hold repair after the tree also swapped about 14,000 cells to SLVT to win back
setup, which left 29.1% of the cells in SLVT. The stage now hands cells with
slack back to LVT after hold repair, repairs setup by sizes and buffers alone,
and then hold once more. Hold repair adds about 8,300 buffers, most of them on
the scan inputs, where a flop's QN drives the next flop's SI directly.
