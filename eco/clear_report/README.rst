Register block's clear reports, in metal
========================================

The register block ignores a status's clear report after ``hresetn`` only
until the status that is in flight when the marked first image's handshake
ends has ended (*KOLGUYEV-SIC design review*, case V7). Before, it ignored
reports until an hclk edge with that handshake over and no status in flight,
which a configuration transfer started at the same edge could put off past
the report of a new clear.

Every top keeps the layout that was signed off with the block as it was
before (runs ``signoff-8`` and ``signoff-9``) and takes the mend in metal on
its spare cells, as the second ECO revision takes its change.
``layout.patch`` takes the mend out of a copy of the sources for the
layout's synthesis (``layout_synth/``), and the sources' own synthesis
(``synth/``) is the reference that sign-off and ``make top-metal-equiv``
prove the final netlist against. ``flow/sic_top/clear_report.tcl`` makes
the change on the routed database, and ``flow/sic_top.mk`` runs it as
stage ``10_metal``.

The change takes one spare flop for the new register ``marked_done`` and six
spare gates:

==================  ==========  =================================================
net                 cell        function
==================  ==========  =================================================
handshake_over      AND3        marked image sent, no request, no acknowledge
marked_ended        OR2         ``marked_done`` or handshake_over
marked_done_next    AND2        marked_ended while hresetn is high
marked_done         SDFH, INV   the register, and its value from QN
stale_clear         AND3        marked_ended, no status synchronized or acknowledged
stale_next          OAI21       next ``status_stale``: 1 in reset, else held until
                                stale_clear
==================  ==========  =================================================

The old next-state logic of ``status_stale`` stays in place, with no load.
