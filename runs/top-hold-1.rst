top-hold-1: the top's clock at the partition pins
=================================================

The top of release 1.1 had 2,846 hold buffers, and 1,935 of them pad paths
into the merge registers (``u_merge``), which take the partitions' cancelled
tones. Earlier builds of like netlists had between 830 and 2,900. We count a
hold buffer by the first register that its output reaches, through other
buffers.

Cause
-----

The tree builder balances each partition's clock pin as if the pin had the
latest register of the partition's timing view behind it
(``max_clock_tree_path``). At the slow corner the pins plus that value land
exactly on the top's spread (483 to 499 ps against 482 to 499 ps). The
partition's registers are clocked nearer the middle of the view's range
(98.8 to 129.2 ps at the fast corner), so every partition came out early.
From the tree stage's clock report at the fast corner::

    core_clk  6724 registers  mean  315.9  min  304.6  max  326.4  spread  21.8 ps
    u_column1  pin  181.8  registers  295.8  from the top's mean  -20.1 ps
    u_column0  pin  198.5  registers  312.5  from the top's mean   -3.4 ps

The four inner columns (1, 2, 5, 6) were 19 to 20 ps early and the outer
four 3 to 5 ps. A partition that launches 20 ps early into a merge register
on the top's mean needs that much more data delay for hold.

Fix
---

After the tree is built, the tree stage measures each partition pin at the
fast corner, adds the middle of the fast view's insertion range, and
compares it with the mean arrival of the top's own registers. A partition
that is more than 6 ps early gets a ``BUFx4`` in front of its clock pin,
up to three, until it is not. The buffers are named ``clkbuf_column_delay*``
and count as clock tree cells. Five buffers went in: one each on columns
1, 2 and 6, and two on column 5, whose leaf it shares with column 1.

Results
-------

Both runs start from the same placed top (``4_place``) and the same
partition views. Setup is at the slow corner and hold at the fast one, both
after the stage's repair.

==================================  ==========  ==========  ==========  ==========
figure                              tree,       tree,       global      global
                                    before      after       route,      route,
                                                            before      after
==================================  ==========  ==========  ==========  ==========
hold buffers, ``u_merge``           262         24          1,931       1,252
hold buffers, port registers        512         512         763         756
hold buffers, in all                795         558         2,775       2,103
setup slack                         +39.4 ps    +53.4 ps    +28.5 ps    +34.5 ps
hold slack                          +10.1 ps    +10.0 ps    +10.1 ps    +10.0 ps
partition offsets, fast             -20 to -3   -5 to +8    -32 to -8   -18 to +7
==================================  ==========  ==========  ==========  ==========

The port registers counted are ``rx_data_q`` and ``bs_data_q``.

Not settled
-----------

* Global routing moves the partitions again. The clock nets are routed
  there, and columns 2, 3, 6 and 7 then come out 17 to 18 ps early, so
  the merge registers still take 1,252 hold buffers. The offsets are set
  only at the tree stage, on placement estimates.
* Detailed routing, the final stage, flat timing and sign-off were not run
  on this change. The ECO revision's frozen clock tree must be compared
  with a base revision that holds these five buffers.
* The buffers' place is left to the tool and then legalised. Their place
  was not checked against the spare cells that are being added after
  global placement.
