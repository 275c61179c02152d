issue-32: a START accepted as the core reset reaches the APB side
===================================================================

This record covers the mend of issue 32 and the runs made on it in one
session, on the 2.0 GHz Intel Xeon host of issue 27. The top of issue 27
had been laid out and routed without this mend, so the change was made on
that routed top by a metal-only ECO on a spare gate, and the top was not
laid out again. Every slack and power figure rests on the typical-only
fakeram Liberty and is an estimate.

Cause and mend
--------------

A START write is decoded with BUSY at 0. When the APB copy of
``core_rst_n`` falls in the next cycle, the START still completes without
PSLVERR, but the same copy clears its request in the stripe handshake, so
the START never reaches the core. The record of a started stripe
(``start_owned``) is cleared by that copy as well, and the START_LOST term,
``start_owned && !core_rst_n``, never fired: STATUS read 0x000. The term is
now ``(start_owned || start) && !core_rst_n`` (``1c10813``), so a START that
completes under the reset copy sets START_LOST at once. Nothing else in the
APB side lets a reset's clear win over an access that it accepts: a WDATA3
write under the core reset ends with PSLVERR and sets WEIGHT_REJECTED, and
an APB reset drops PREADY, so no access completes under it.

The bench's ``reset_core`` run now ends with a sweep (also run alone by
``+test=reset_start``): the fall of ``core_rst_n`` walks in 1.1 ns steps
over three ``apb_pclk`` cycles around a START write, from 26.05 ns before
the edge that samples the setup phase to 3.65 ns after it. Every START that
ends without PSLVERR must set START_LOST, every refused one must leave it
clear, and the sweep fails unless both outcomes occur. With Verilator on
the RTL:

======================  ==========================================================================
RTL                     ``+test=reset_core``
======================  ==========================================================================
before (``f39aad2``)    ``BENCH FAIL at 40179.700 ns: START_LOST stayed 0 after 9 accepted START
                        writes, core reset at -19.45 -18.35 -17.25 -16.15 -15.05 -13.95 -12.85
                        -11.75 -10.65 ns``
after (``1c10813``)     ``BENCH PASS``, 22 STARTs accepted, all with START_LOST, 6 refused, none
                        with it; the other eleven runs pass as well
======================  ==========================================================================

The run takes 44.1 us of simulated time against 38.7 us before, under a
second and a half of wall-clock either way. The offsets that failed are the
ones at which the reset copy falls between the setup phase's edge and the
access phase's; the issue's case, 7.6 ns before E1, lies among them. In this
sweep no START reaches a running stripe before the reset: the accepted ones
after the window are recorded through ``start_owned``.

Layout: the mend stage
----------------------

The layout keeps issue 27's routed top. Its netlist is the synthesis of the
base RTL, ``apb_regs.sv`` before the mend, which the new ``base`` stage makes
from ``rtl/apb_regs.sv`` and ``flow/epd/mend_base.patch`` with ``patch
--reverse``. Synthesized again from the base copy, the top gave the layout's
``synth.v`` again, equal line for line but for 191 source-path attributes,
so the stages from synthesis to respace were marked current
(``STAGE_RESTAMP=1 make epd-respace``) and not run again.

The new ``mend`` stage (``flow/epd/mend.sh``) works on the respace stage's
database. In gates, START_LOST's set term is an OA21 whose A1 input is
``start_owned``'s QN, and the decoded START's inverse is already a net that
feeds ``start_req`` and ``start_owned``. The stage finds both by structure,
takes the nearest free AND2 spare and drives the OA21's A1 with
AND2(``start_owned`` QN, START inverse), which is ``!(start_owned |
start)``. No cell moves. The four changed nets are routed among the others
held as special wiring, spliced into the DEF, and checked:

.. code-block:: text

   top: mend, START_LOST term _21146_ (OA21x2_ASAP7_75t_R), START inverse _11489_, start_owned QN _01031_
   top: mend, spare spare_29_and2x2_4 (AND2x2_ASAP7_75t_L), 13.5 um from the term
   top: mend, 4 nets to route: _01031_, _11489_, spare_29_low, u_apb_regs_no_owned_start
   top: mend, 4 nets routed, 0 open, 0 router markers
   top: COMPONENTS equal to the base, 1121510 entries
   top: 27027 nets held equal to the base, 4 changed nets spliced
   top: mend, placement legal, every net routed, antennas checked
   top: mend, 0 rule markers on changed nets, 0 between held nets, in (45.8, 113.6) to (78.8, 132.5)
   top: mend, extracted, slow corner, setup 22.7 ps (total 0.0 ps), hold 39.5 ps (total 0.0 ps)
   top: mend, extracted, fast corner, setup 193.1 ps (total 0.0 ps), hold 16.5 ps (total 0.0 ps)
   top: mend, extracted, 0 slew and 0 capacitance violators
   stage mend: done in 306 s

The first attempt of the stage stopped in its splice, since the respace
stage's DEF lists the blockages in another order than a DEF written from
its database; the splice now compares against the stage's own first DEF,
which holds every unchanged net as the database does. The new path
through the spare, from the APB inputs to ``start_lost``, has 5.03 ns of
setup slack at SS (``reports/mend_path.txt``).

.. image:: ../doc/pictures/epd_issue32.png
   :width: 400

The picture shows the mend's region, (44, 111) to (81, 135) um, drawn from
the mended database with ``flow/epd/picture.tcl`` and ``picture.py``
(``PICTURE_STAGE=final PICTURE_NETS=build/epd/mend_nets.txt
PICTURE_BOX="44 111 81 135" PICTURE_SCALE=24``): cells in grey, two spare
clusters in white, and the four changed nets in yellow. The AND2 is in the
left cluster, ``spare_29``.

The GDS stages then ran: ``make b0-top-gds`` streamed the mended A0 top and
the B0 top from its DEF (77 s).

Sign-off's netlist
------------------

``equiv`` proves the final netlist equal to the synthesized one, and
``rtl`` matches it to the RTL. The sign-off configurations of both tops
now name ``build/epd/rtl_synth/synth.v``, the synthesis of the RTL as it
stands (``make epd-rtl-synth``, 16,276 cells against the base's 16,239),
and CI's early check of the top synthesizes the same.
