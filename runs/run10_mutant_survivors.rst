==========================================
Run 10: surviving mutants of the read-back
==========================================

Run 10 answers the four control mutants that survived the sign-off
``mutants`` check in the read-back handshake of the table port and the ring
node. Three are now caught by new checks in the ring run of the bench. The
fourth changes only the timing of the acknowledge, and a port proof at the
specified clocks and reset rules shows that it leaves the ports unchanged.
The figures of sections 1 and 2 are from ``signoff run
signoff/sarez_scc.toml --only lock,design,bench,coverage,mutants -j 3``
before the change (commit 935546c) and after it (commit 4823d7d).

1. Survivors
============

The sign-off command reported the survivors in the following table. The
numbers are those of its draw at the default seed.

=====  ========================  =============================================  ==================================
No.    Site                      Change                                         Answer
=====  ========================  =============================================  ==================================
105    ``table_port.sv:92``      ``handshake_idle`` stuck at 1 in               caught, ``stale_response_ahead``
                                 ``issue_read``
106    ``table_port.sv:160``     ``capture`` stuck at 1 as the load enable of   caught,
                                 ``response_data``                              ``pixel_reset_during_placeholders``
110    ``table_port.sv:84``      ``response_request`` stuck at 0 in             caught, ``stale_response_ahead``
                                 ``handshake_idle``
99     ``ring_node.sv:419``      ``placeholder`` inverted in                    survives, proven in section 3
                                 ``last_placeholder``
=====  ========================  =============================================  ==================================

2. New bench checks
===================

2.1 Stale response ahead of an awaited read
-------------------------------------------

Mutants 105 and 110 let the table port issue a read while the four-phase
pair is still busy. No earlier check showed this at the ports, since a read
queued by a later frame normally reaches the port after the previous
handshake has ended. A commit that waits for its start of frame can
hold reads back, so the check streams four frames with one idle cycle
between them: commit, table read A, commit, table read B. Read A comes back
late, and its word is captured while read B is already awaited. The first
start of frame is sent 36 to 38 ring cycles into the stream and the second
12 to 22 pixel cycles after it, 33 runs in all.

In the original design read B waits until the stale handshake of A is over,
and then returns done with its word. In both mutants read B is issued while
that handshake still runs, its word is captured into the held register, and
the acknowledge meant for A ends the request, so B's word never reaches the
node and B returns read late. Mutant 105 fails 18 of the 33 runs and mutant
110 fails 13. A sweep of the offsets showed the original returning late only
once either start of frame came at least 3 ring cycles later than in any of
these runs.

2.2 Pixel reset during the placeholders
---------------------------------------

Mutant 106 reloads ``response_data`` in every pixel cycle. The held word
then follows the shadow read-data register of the curve, which does not
change between a read and its delivery unless the live bank moves under the
port. A pixel reset does that when the
live bank is 1, since it returns the tiles' live-bank bits to 0. The earlier
``pixel_reset_during_transfers`` check resets the pixel side during reads,
but always with the live bank at 0. The new check commits a swap, writes a
knot to the new shadow bank, reads it, and starts a minimum pixel reset just
after placeholder 16 has left the node, and in a second run just after
placeholder 17. The original sends the held word and status done. The mutant sends
0xc3a50000 and 0xc3a55a00 in place of 0xc3a55a3c and 0xc3a55a3d.

2.3 Results
-----------

The sign-off runs before and after gave the figures in the following table.

============================  ============  ============
Figure                        935546c       4823d7d
============================  ============  ============
mutants caught, all           100%          100%
mutants caught, control       80%           95%
survivors                     4             1
lines, branches               100%, 99.5%   100%, 99.5%
RTL simulation, all runs      6.8 s         6.7 s
ring run, simulated time      475 us        604 us
============================  ============  ============

Each killed mutant was also built from an edited copy of the RTL and run in
the ring run, where it failed only the new check named above.

3. The last placeholder mutant
==============================

3.1 Why no test reaches it
--------------------------

With ``placeholder`` inverted, ``last_placeholder`` is true on non-placeholder
bytes whose index ends in 3. ``delivering`` then stays set past placeholder
19 until the status byte, or until index 23 in a table read frame that is
too long. ``out_byte`` reads ``delivering`` only under ``placeholder``, so
the ring output is unchanged, and the only effect is that the acknowledge of
a delivered word rises 1 to 4 ring cycles later. The next read can be
queued no earlier than byte 4 of the next frame. In the ring run's streams
of back-to-back reads, the closest read reached the table port 18 pixel
cycles after the handshake was idle in the original and 12 in the mutant,
so the delay never held a read back. The sign-off command's own proof of the
mutant is undecided.

3.2 Port proof
--------------

``make formal`` runs ``formal/prove.sh`` on the mutant and on one that does
change the ports. The mutated RTL is a copy under ``build/formal/NAME/``,
edited by the sed script ``formal/mutants/NAME.sed``, with its ring node and
table port renamed so that both versions are read in one build. The proof
takes the control island (ring node, command FIFO, table port, their resets
and synchronizers, wired as in the top) of the original RTL, and beside it
the mutated ring node and table port, fed from the original island's FIFO
and synchronizers. It asserts that the mutated pair drives the same FIFO
inputs and the same island outputs in every step. Where that holds, a FIFO
of the mutant's own would hold the same entries, so the whole mutated block
has the same ports. The ring bytes, the curve tiles' read data and the
start-of-frame bit are free inputs, which covers every value that the rest
of the block could give them.

Every flip-flop advances on one formal step, and a clock input of 1 marks
that its rising edge falls on that step. Each step holds a pixel edge, a ring
edge or both, and each ring period holds 5 or 6 pixel edges, since 40 ns
holds 5.94 periods of 6.734 ns. Both resets follow the specification's reset
rules. They are asserted at the first step, and each is released only after
at least 8 ring edges, which allows a hold of a little over 7 periods and is
weaker than the rule. Both copies start from zeros. These assumptions
constrain only the clock and reset inputs, and every state has an input that
meets them, so they never end a trace early. The model has 615 flip-flops
(11 of them count the reset holds) and 206 input bits.

A mutant with a lemma file of its own (``formal/mutants/NAME.sv``) is proven
by k-induction with Yices under SymbiYosys, at a depth of 60 steps. A
mutant with a kept counterexample (``formal/mutants/NAME.yw``) has that
trace replayed by Yosys' simulator, which must find every assumption met and
a port assertion broken. Any other mutant, or any mutant when
``PROOF_SEARCH`` is set, goes to ABC's PDR. ``make formal`` stops a proof
after ``PROOF_SECONDS`` (1800 by default), and an undecided proof fails it.

3.3 Lemmas of the placeholder mutant
------------------------------------

The port assertions alone are not inductive, so the mutant's lemma file adds
68 assertions that are proven together with them. They state the following.

* Every register of the mutated pair outside the read-back handshake equals
  the original's.
* The original's ``delivering`` is set only on placeholders 17 to 19 of a
  table read frame, and the mutant's on those or on the four bytes after.
* Out of reset, the request, its two synchronizer stages, the acknowledge
  and its two stages of each copy are at one of twelve phases of the
  four-phase handshake. Where the copies differ, the mutant's phase is
  behind the original's or the original is idle.
* In the original island the FIFO pointers and their synchronized copies are
  in order, the queued reads carry consecutive tags that end at the read tag
  counter, and while a response is requested the counter leads its tag by
  the number of queued reads. A delivered word therefore has no read queued
  behind it or in flight.
* While the two handshakes differ, no read is queued, in flight or in
  progress, and the ring node has not reached byte 4 of a frame.

The last item is the argument of section 3.1 in proven form. The depth of
60 steps, about ten ring cycles, covers a late handshake from its start to
the point where it could hold back the next read. Depth 50 also passes, and
depth 40 fails the induction.

Before the proof, ``formal/mutants/placeholder_inverted.py`` writes a
directed trace of two back-to-back table reads, which Yosys' simulator
replays on the same model. The trace must meet every assumption, break no
assertion, and show the mutant clearing ``delivering`` after the original
and a tile read issued after that. This shows that the proven model holds
the case that the lemmas are about.

3.4 Results
-----------

The results of ``make formal`` at the commit of this record are given in
the following table. The whole target takes 46 s.

======================  ========  ==========================================================
Mutant                  Expected  Result
======================  ========  ==========================================================
placeholder_inverted    pass      pass, k-induction at depth 60 in 43 s (10 port and 68
                                  lemma assertions), directed trace shows the case
request_idle_stuck      fail      fail on the kept trace in under 1 s, tile read strobe
                                  differs at step 254
======================  ========  ==========================================================

PDR found the kept trace of ``request_idle_stuck`` under the reset rules in
12 minutes, and the file is the witness that SymbiYosys wrote for that
search (``proof/engine_0/trace.yw``). A second search, by the committed
script, was undecided after 30 minutes. The earlier script, with free
resets, had found a trace in 2 minutes. Run again here it was stopped after
4.5 minutes without one, and the new build with free resets after 10
minutes. A new search is therefore left to ``PROOF_SEARCH``.
Before the lemmas, PDR left the placeholder mutant undecided after 25 and 67
minutes with free resets, and after 51 minutes with the reset rules.

Each new path was also seen to fail on a bad input. The kept trace replayed
on ``placeholder_inverted`` breaks no port assertion, and a copy of it that
releases the ring reset after one step is refused by the assumptions. With
the placeholder mutant's lemmas, ``request_idle_stuck`` fails the induction
on a lemma. The directed trace misses its case when the read frames end at
byte 19, and when only one frame is sent.

4. Open points
==============

* Mutant 99 is proven to leave the ports unchanged at the specified clocks
  and under the reset rules. Without the reset rules no proof was decided.
  The sign-off command's own proof starts from free inputs and stays
  undecided, so its mutants check still counts mutant 99 as a survivor.
* The lemmas name internal registers of the ring node, the table port and
  the command FIFO, so a change to those modules may need them revised.
* ``make formal`` takes about a minute and is not in ``scripts/ci.sh``.
* The kept trace must be searched again with ``PROOF_SEARCH=1`` when the
  island's ports or timing change, and PDR took from 12 to over 30 minutes
  for it.
* The stale-response check expects done at offsets where the specification
  would also allow read late, because its pad bytes budget one handshake and
  not a stale one ahead of it. The expectation is that of the frozen RTL,
  with the margin given in section 2.1.
* The check depends on the frame layout and on the phase of the two clocks
  at the stream. The sweep of 33 offsets covers more than a ring period, and
  the ring run also passes at pixel periods of 6.70 and 6.77 ns from another
  random start, which move the phase. A change to earlier checks of the ring
  run moves it too.
* Gate-level simulation of the new checks was not run in this record.
