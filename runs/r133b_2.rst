Run r133b_2: functional ECO of r133b, equivalence failure
=========================================================

The run is ``make r133b THREADS=8`` at commit ce69518, on the build of run
closure_5, followed by ``signoff run signoff/bsf_chip_133b.toml``. It
carried the fixes of run r133b_1, and met timing, the clock limits and
every own check, but the sign-off's equivalence check failed.

Result
------

The patch was the 98 cells, 32 registers and 77 taps of run r133b_1 with
124 buf_4 for full and long nets. It came out at 278 added cells and 62
removed (0.429% of r133's cells), with setup at +0.089 ns and hold at
+0.045 ns in func on its own extraction, clk_core insertion of 2.793 ns
rising and 3.483 ns falling at slow, and every own check passing (scan
shift through 2,492, 2,492, 2,490 and 466 flops).

.. code-block:: text

   FAIL  equiv        5 of 6 items passed, 475 s
         fail registers: 9 of 7940 registers' next states differ from the
         synthesised netlist: u_core.u_control.st_failed[0], ... and 4 more
   points.txt: st_failed[0] to st_failed[7], st_passes[4]

Diagnosis
---------

eco/r133b/derive.py reused a net of r133 wherever the changed netlist had a
net with the same 4,096-bit random signature. A function that differs
from another only in a rare case shares its signature. The failed flag of
a result is ``!converged || peak == 0``, and a 16-bit peak of zero never
occurs in random patterns, so the flag's signature equals that of
``!converged`` alone, and the patch took r133's ``!converged`` net for it.
The count then missed every converged fit with a zero peak. A second net,
in the capture of ``st_passes`` bit 4, was taken in the same way.

Fix
---

derive.py now proves every reused net equal to its counterpart in the
base's synthesis (a Yosys equiv_make and equiv_simple run on both cones,
eco/r133b/derive.py prove_taps), builds the cone anew through any that
fails, and repeats until all are proved. On this change the first pass
failed 2 of 77 taps, and the second proved all 87, with 103 cells in the
cone (run r133b_3). The sign-off's equivalence check stays the proof of
the whole netlist.
