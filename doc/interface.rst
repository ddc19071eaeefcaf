==========================================
Brillouin Spectrum Fitter: Interface Guide
==========================================

1. Ports at a glance
====================

This guide gives what a host sees at the ports and in the ring registers of
``bsf_chip``. Port names, widths, the result word order, the configuration
fields and the status image are listed in the specification (sections 7 and
8 of *Brillouin Spectrum Fitter: Specification and Floorplan*), and its
section 1.1 lists the revisions. The guide holds for every revision
except for the status word and status bits 33:26 from revision r133b, and
status bits 35:34 of revision r133m (sections 3 and 4 below), and the row
on ring loads in section 5. r133s behaves as r133b at every port, and r133c
as r133m except in the row on ring loads in section 5. All transfers are
system-synchronous: inputs are sampled and outputs change on the rising edge
of their clock.

2. Spectrum input
=================

2.1 Transfers
-------------

A beat transfers on a rising edge of ``clk_if`` at which ``spec_valid`` and
``spec_ready`` are both high. ``spec_ready`` comes from a register, so the host
sees it for a whole cycle before the edge at which it counts. The host may
hold ``spec_valid`` high with new data on every edge while ``spec_ready`` is
high, and the chip accepts one beat per edge. ``spec_ready`` is low while
either the interface or the core domain is in reset, and falls when the
spectrum FIFO is nearly full. A beat offered while it is low is not taken.
Spectra are accepted while the core clears the state banks after reset.

2.2 Spectra and profiles
------------------------

Bins are sent in order, bin 0 first, with ``spec_last`` on bin 255. A
spectrum with ``spec_last`` on any other beat, or without it on its 256th
beat, is dropped and counted in the status image, and the next spectrum is
aligned again. Positions are counted from 0 in each profile of
``profile_length`` spectra. Result *i* of a profile belongs to the *i*-th
stored spectrum.

The input may pause at any beat and for any time. A pair is fitted once both
of its spectra are stored (or the first one, if it is the last of an odd
profile). Pausing between profiles therefore delays the last pair's results
until the profile's last spectrum is complete.

3. Result output
================

A word transfers on a rising edge of ``clk_if`` at which ``res_valid`` and
``res_ready`` are both high. ``res_ready`` is used in the same cycle, so the
host may lower it at any edge and no word is lost or repeated. Each position
gives five words: center, width, peak, offset and the status word, with
``res_last`` on the fifth. The results of a profile leave in position order.
A word that is offered stays on ``res_data`` and ``res_last`` until it is
taken, and while ``res_valid`` is low both hold the last word offered, so the
outputs switch only when a new word is presented.

The status word is ``{8'h00, status}`` on the base and r133. On r133b it is
``{4'h0, passes, status}``, where ``passes`` is the number of passes that the
fit evaluated and is never zero (section 4.6, Result and status, of the
specification). The first result therefore tells an r133b part from a
release 1.0 part.

The result FIFO holds three results. When the host stops reading, the fitting
pipeline stops at the next pair change, so results are never dropped. The
spectrum input then fills and ``spec_ready`` falls.

4. Configuration ring
=====================

On each rising edge of ``clk_ring`` with ``ring_load`` low the ring shifts one
bit toward bit 47, taking ``ring_din`` into bit 0, and ``ring_dout`` shows bit
47. To write a configuration word W into one chip, the host shifts in W with
bit 47 first over 48 edges and then gives one edge with ``ring_load`` high. At
that edge the shift register is copied into the configuration image and the
status image is copied into the shift register. The next 48 shifts return the
status image with bit 47 first, while the next configuration word goes in.

In a chain of N chips the host shifts 48 N bits, the last chip's word first,
and loads all chips with one edge of ``ring_load``.

The configuration reaches the core within four core cycles of the load edge.
Loads must be at least four ring cycles apart. A load that finds the previous
transfer still pending, which at the rated clocks is one or two ring cycles
after it, returns bit 24 (busy) set, and its configuration is discarded. A
load that returns bit 24 clear has been applied. A load while the core domain
is in reset returns bit 25 clear, and its configuration reaches the core when
the core leaves reset. The transfer is pending until then.

On r133b and later revisions, status bits 33:26 count the results with
status bit 5 (failed) set since the last ``rst_n``. The count stops at 255 and only ``rst_n`` clears
it, so it is checked against the failed results that the host has read since
reset and is not meant for counting the failures between two reads. It is
read in the same snapshot as the results and dropped counts, so one read
gives the three counts of one instant. On the base and r133, bits 47:26 are
zero. Section 7 (Configuration ring) of the specification gives how old the
status image can be at a load.

On r133m, status bit 34 (``waited``) is set once a pair start has been held
back because the result FIFO had no room for the current pair's results
(section 5), and only ``rst_n`` clears it. With ``warm_enable`` set, a hold
while the current pair's first result waits to be written keeps the next
start values from loading and does not set the bit. It comes from the same
snapshot as the counts, so a read gives the counts and the bit of one
instant, and a hold that began less than six ring cycles before the load may
not show yet.
A host that sees it set knows that it has, at some time since reset, taken
results more slowly than the chip made them. Status bit 35 reads 1 at every
load on r133m, the first after reset included, and 0 on every earlier
revision, so it tells whether bit 34 exists. Bits 47:36 are zero.

Bits 33:26 do not identify the revision, because an r133b part also reads
zero there until one of its results has failed. Bit 35 does, from the first
status read. The host uses them only
after the first result has shown an r133b part (section 3). In a chain, the
status images return in the same order as the configuration words were
written, the last chip's first. The revision of each chip is known from its
own result port, which separates r133b and later parts from the base and
r133, and from bit 35 of its own status image, which separates r133m and
r133c.

5. Where requests meet
======================

The table below gives the outcome wherever two requests can meet on one
resource.

==========================================  =================================================================
Case                                        Outcome
==========================================  =================================================================
Loader and lanes on one bank set            Never at once. The loader writes only the idle set, and a set
                                            becomes idle when its pair has read its last bin. A spectrum
                                            arriving for a set still in use waits in the FIFO, and
                                            ``spec_ready`` falls when the FIFO fills.
Ring load during a running fit              The fit finishes with the configuration it started with. The new
                                            configuration applies from the next pair start, and
                                            ``profile_length`` from the next profile start. Up to r133m,
                                            ``start_width`` and ``warm_enable`` apply from the pair after
                                            it if the next pair's start values were prepared before the
                                            load reached the core (specification section 1.1).
State-bank clear and the first pair         The first pair waits until the clear has finished (256 core
                                            cycles after reset). Spectra are accepted meanwhile.
Result backpressure and the pair schedule   A pair starts only when the result FIFO has room for the current
                                            pair's results not yet written. Otherwise the lanes wait in whole
                                            slots. No result is lost, repeated or reordered. On r133m the
                                            first such wait sets status bit 34, except with
                                            ``warm_enable`` set while the pair's first result waits
                                            (section 4).
State write and read of one position        In a profile of one or two positions the next fit of a position
                                            reads the word that its previous fit wrote.
Reset during a transfer                     A beat or word in flight is lost, and no transfer happens while
                                            the logic behind the port is in reset. Results of spectra
                                            accepted before the reset are not returned.
==========================================  =================================================================

6. Reset at the ports
=====================

``rst_n`` low for at least 400 ns resets all three domains. While any of
them is in reset the outputs are as given below.

==============  ==================================================================
Port            Value during and after reset
==============  ==================================================================
spec_ready      Low until both the interface and core domains are out of reset
res_valid       Low while the interface domain is in reset, then low until a
                result is ready
res_data        Zero while the interface domain is in reset
res_last        Low while the interface domain is in reset
ring_dout       Low while the ring domain is in reset, then bit 47 of the ring
scan_out        Low in mode ``func``
==============  ==================================================================

After reset the configuration holds its reset values, the state banks are
cleared, and the next spectrum received is position 0 of a new profile. A
host that resets the chip in the middle of a profile sends that profile
again from its first position.

7. Two-lane derivative
======================

The two-lane derivative ``bsf_chip_l2`` (section 12 of the specification)
has the ports, pads, configuration fields and status image of r133c, and
every section above holds for it as for r133c. It returns the same five
result words as r133c for the same spectra, reset history and configuration
at each pair start, and only the times at which they are offered differ.
The configuration is sampled at each pair start, which falls at other times
on the two parts, so a ring load during a profile can apply from another
pair on each. With fits
that run to the pass limit of 9, a pair takes 9,216 core cycles (69.29 us)
against 18,432 (138.59 us) on r133m. The fifth word of the first result of
a pair enters the result FIFO ``17 * PASS + 54`` cycles after the pair
starts, 65.85 us against 131.29 us, and bank sets are freed and waiting
spectra accepted sooner in the same proportion.

The status image is r133c's bit for bit, and bit 35 reads 1 at every load,
so a status read does not tell the two parts apart. The counts and bit 34
follow the part's own timing.

7.1 Hold bound of bit 34
------------------------

The result FIFO and its output register hold at most three results that the
host has not taken (section 3). A pair starts only if the FIFO has room for
every result of the ending pair not yet written. With nine-pass fits one
result of the ending pair is still owed at the change, so a pair change
waits for room, and sets bit 34, when more than two results are waiting.
The first result of a pair has the least time to be taken: it must be taken
before the second pair change after it, ``19 * PASS - 54`` cycles after its
fifth word is written.

The longest hold of ``res_ready`` that keeps bit 34 clear is given in the
table below, for fits that run to the pass limit L with ``warm_enable`` 0.
A pair then takes ``T_pair = 2 * L * PASS`` core cycles, and the times are
for L = 9 at 7.5188 ns.

==========================================  ========================  ===========  ==============
Hold of ``res_ready`` counted from          Bound (core cycles)       bsf_chip_l2  r133m, r133c
==========================================  ========================  ===========  ==============
The first pair start, low from reset        ``2 * T_pair``            138.59 us    277.17 us
The cycle in which a result is written      ``T_pair + PASS - 54``    72.74 us     145.88 us
==========================================  ========================  ===========  ==============

The bounds are the times to the pair change that would wait. By then the
host must have taken the three words that free five entries, and the FIFO's
read pointer needs a few core cycles to reach the core, so a host keeps at
least 0.1 us below them. The second row holds for a hold that starts when
the first result of a pair is written with at most one earlier result
waiting, or when the second result is written with none waiting. With both
results of the previous pair untaken, the next change after the first
result's write comes ``PASS - 54`` cycles later (3.44 us). A hold that
starts when the second result is written while the first still waits must
end within ``T_pair - 54`` cycles (68.89 us on bsf_chip_l2, 138.18 us on
r133m and r133c). The table covers pairs of two positions. A pair of one
position (a one-position profile or the odd end of a profile) starts after
one spectrum and owes one result, and the rule in results holds for it
(verification 7.3, held_single). The first pair of two positions starts only
once two spectra are stored, at least 10.24 us after reset at one beat per
interface cycle, so a hold from reset shorter than ``2 * T_pair`` never sets
bit 34 with nine-pass fits. Fits that end before the pass limit make shorter
pairs and shorter bounds, while the rule in results holds for any pass
count. A host that keeps to r133m's bound can set bit 34 on the derivative,
because the same hold spans twice as many pairs.

In an RTL simulation of both parts at 7.5188 ns with the reset
configuration, six spectra whose fits run nine passes and ``res_ready`` held
low, a status load at 200.01 us read ``48'h000C0E000003`` on the derivative
(three results, bit 34 set, bit 35 set), whose third pair start had been
held for room at 152.49 us, and ``48'h00080A000002`` on r133m (two results,
bit 34 clear), which was still fitting its second pair.
