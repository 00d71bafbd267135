column-budget-wire
==================

``make column-budget-wire`` times the path from a spine register to a
partition pin 250 um away, to size the partition's port budgets. A
DFFHQNx2 (LVT) drives the wire into a second one, bare or with a BUFx6f
halfway, at the slow corner with the late 5% derate and the platform's wire
values for M4 and M6::

    wire M4 bare     arrival  275.6 ps  setup  36.7 ps
    wire M4 repeated arrival  239.8 ps  setup  24.1 ps
    wire M6 bare     arrival  232.8 ps  setup  33.7 ps
    wire M6 repeated arrival  213.7 ps  setup  22.6 ps

The worst arrival is 27% of the period. With room for the top's skew and
detours, each side of the spine keeps 35% (356 ps), which the constraints
and ``signoff/sic_column.toml`` give to the ``rx_``, ``bs_``, ``cfg_``,
``rst_n``, ``cx_`` and ``st_`` ports.

The clock is ideal here, so the launch flop sees no clock slew, and the wire
is estimated from placement, not extracted.
