Register block's clear reports, in metal
========================================

The register block ignores a status's clear report after ``hresetn`` only
until the status that is in flight when the marked first image's handshake
ends has ended (*KOLGUYEV-SIC design review*, case V7). Before, it ignored
reports until an hclk edge with that handshake over and no status in flight,
which a configuration transfer started at the same edge could put off past
the report of a new clear.

The tops of release 1.4's layouts (runs ``signoff-8`` and ``signoff-9``)
took the mend in metal on their spare cells, as the second ECO revision
takes its change, and were signed off that way in ``signoff-10`` at commit
``aecaff2``. The layouts after that are built from the mended sources, so
the metal change is no longer part of the build: ``layout.patch`` (which
took the mend out of a copy of the sources for the layout's synthesis) and
``flow/sic_top/clear_report.tcl`` (the change on the routed database, stage
``10_metal``) stay here as they ran at ``aecaff2``, whose ``flow/sic_top.mk``
runs them.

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
