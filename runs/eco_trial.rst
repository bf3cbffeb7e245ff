Routed repair stage, exercised
==============================

The routed repair stage (``flow/eco.tcl``) extracts the routed design and
repairs only what is left: hold at either corner, and slew or load over a
limit. On the layout of run 8 it found nothing to do (worst hold slack
5.3 ps, no limit broken), so it passes the routed design through unchanged.

To see that a round works, a copy of the stage ran outside the flow on the
same routed checkpoint, with the hold aim raised to 10 ps so that a round had
to run. It locked the placed cells, added hold buffers in the gaps left by
the removed fill, routed the touched nets again and filled the rows anew:

.. code-block:: text

   eco: before repair, worst hold slack 5.3 ps, 0 slew and 0 load violations
   eco: round 1 added 4895 cells
   eco: after round 1, worst hold slack 10.0 ps, 0 slew and 0 load violations
   11_eco: worst setup slack 32.0 ps, TNS 0.0 ps, worst hold slack 10.0 ps

The incremental route ended with no violation in 3 seconds. That layout was
not streamed or signed off, and the flow keeps the hold aim at 5 ps.
