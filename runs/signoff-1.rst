signoff-1: first whole sign-off runs of both levels
===================================================

The partition was run whole on the layout of ``column-route-2`` and the top
on the layout of ``top-route-3``, one run at a time, each with ``--record``.
Both end in ``SIGNOFF PASS``. Excerpts are in ``signoff/reports/``.

Four faults showed on the way, and each was mended at its cause:

- Gate simulation from a random start failed every run at the first clock
  edge: the merge collision assertion fired on start values, since the
  registered reset had not acted yet. The check now also waits for the reset
  pin (``30131bd``). A scratch copy that lets two columns drive the merge
  still fails it.
- The same simulation then failed at 1.017 ns on ``cx_valid``: its port
  register's asynchronous clear never saw an edge, because the bench held
  ``core_rst_n`` low from time 0. The bench's power-up reset now falls just
  after time 0, as it would in silicon.
- On the final partition netlist the ``downlink`` run failed from every start:
  it played traffic with ``test_mode`` set, which opens every inferred clock
  gate. Test mode is not a functional mode; the interface now says so and
  the run resets the block after it.
- The top's first whole run failed ``design``: the hardened partition was
  missing from the design description's macros.

==============  ============  ===========  =========  ========  ==========
level           setup (ps)    hold (ps)    power      IR drop   checks
==============  ============  ===========  =========  ========  ==========
sic_column      +32.8 (SS)    +12.0 (FF)   85.2 mW    0.36%     27 passed
sic_top         +40.8 (SS)    +11.9 (FF)   717 mW     1.83%     29 passed
==============  ============  ===========  =========  ========  ==========

Not run: a single ``make signoff`` from a clean checkout. The layouts were
built by the make targets of each stage, and the runs read them in place.
SRAM timing rests on the kit's typical view only, so slacks at SRAM pins are
estimates, as the reports note.
