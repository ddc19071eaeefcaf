Run r133b_4: chip bench of r133b, live status reads and reset of the count
==========================================================================

The run is ``make r133b-bench`` on the bench patch of r133b
(eco/r133b/test.patch) with two cases that run r133b_3 left untested on the
chip: a status read while results are being counted, and the value of
status bits 33:26 after an ``rst_n`` that follows failed fits. Both went
into existing runs, so the bench still has twelve.

Cases
-----

long_profile now loads the ring about 125 times in each of its three
segments where every fit fails, each load timed from the spacing of the
earlier results so that it falls 100 to 450 ns after the next result is due
at the port. Each image must hold the failed count that follows exactly as
many results as its result count shows, so that the two counts are of one
instant. Both counts must never fall between reads. The result count must
cover every result that left the port longer ago than the image can be old,
and exceed the results taken by the host by at most the result FIFO's three
and one on the port.

reset_minimum gains a step that drives the failed count to 4, pulses
``rst_n`` for 400 ns, loads the ring on its first edge after the ring
domain leaves reset, and expects an image of zero. Two more failing fits
must then read as 1 and 2.

.. code-block:: text

   note: status 000012000004: results 4, dropped 0, busy 0, ready 1, failed 4
   note: status 000000000000: results 0, dropped 0, busy 0, ready 0, failed 0
   note: status 000006000001: results 1, dropped 0, busy 0, ready 1, failed 1
   note: status 00000a000002: results 2, dropped 0, busy 0, ready 1, failed 2

First result
------------

Every count and reset check passed, but long_profile failed six reads on
the age of the image, which the specification gave as at most about four
clk_ring periods plus three clk_core periods (422.6 ns):

.. code-block:: text

   BENCH FAIL at 223738.713 ns, step 4: live status 000036000011: results 17, but
     result 17 left the port 450.3 ns before the load, over the 422.6 ns that the
     image can be old

Diagnosis
---------

The figure counted the way of one snapshot to the image and left out how
long the image then stays. A snapshot reaches the image on the third
clk_ring edge after it is taken, the acknowledge returns within four
clk_core cycles, and the next snapshot replaces the image three clk_ring
edges after the first. The image read at a load is therefore less than six
clk_ring periods old. A probe of the RTL in a scratch copy gave ages of
about 380, 480 and 585 ns at a load, by the ring edge on which it falls.
The RTL is r133b's as released, and its snapshot path is the base's.

Fix
---

The specification (section 7) now gives the bound as less than six
clk_ring periods (0.6 us) with its derivation, and says that a snapshot
taken on the edge on which a count changes holds the count from before
that edge. The bench's age check uses the new bound. Design review row B7
is corrected to match.

Result
------

.. code-block:: text

   note: 370 live status reads, 217 before and 153 after the latest result at the
     port, failed 0 to 255, oldest image over 450.3 ns
   total                                               17.08  0 of 12 runs failed

``make r133b-unit`` passed, and the mutants of the changed lines are given
in the runs table. The failed-count mutant that only the status unit bench
caught before (``failed_one_edge_late``) is now also caught by long_profile.

Not covered
-----------

The bench sees only the ports, so it cannot tell when a snapshot fell on
the very edge on which a count moved, which a probe of the RTL saw in 7 of
378 loads. The age check fires only when a result leaves the port inside
the window that shows it, so its largest age seen is 450 ns and not the
585 ns of the probe. The snapshot's own reset value cannot be seen, since
the core takes a new snapshot before the ring copies one. The live check
does not handle a result count past 65,535, which no run reaches.
