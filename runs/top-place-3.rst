top-place-3: the partition's own views
======================================

The top was placed with ``make top-place`` on the partition's own abstract
and slow and fast views, written from its placed database before its clock
tree (outline 269.568 x 170.640 um), at commit 709afbe. Timing is at the slow
corner with ideal clocks in mode func.

The first run on these views read -129.9 ps, with the sequencer, the power
monitor and the reset of the cancelled-stream port failing. Its log showed
why the repair had stopped early: with ``scan_en`` and ``test_mode`` left
free in the layout, their paths into the partitions were timed at the core
period and missed by 349 ps, so the repair took the target as out of reach
and gave up on the rest. Those paths only ever switch in mode shift, at
10 ns. The layout now times the test controls, the scan inputs and the
scan outputs at the shift period (a multicycle in ``flow/sic_top/setup.tcl``,
hold unchanged); sign-off reads the constraints as they are.

Synthesis then got the clock gates of the partition's flow (register
enables of 16 bits and more become ``ICGx2`` cells, 78 at the top), whose
``SE`` the floorplan ties to ``test_mode``. Gated flops join the chain of
their gate's clock. That is run ``top-place-4`` at commit 55bb14e.

=========================================  ========  =========  =========
placement                                  WNS (ps)  TNS (ps)   hold (ps)
=========================================  ========  =========  =========
``top-place-2``, stand-in views            -195.6    -6786.1    23.0
own views, scan paths at the core period   -129.9    -3600.7    23.1
own views, scan paths at the shift period  -17.3     -17.3      6.9
with clock gates (``top-place-4``)         +12.1     0.0        7.1
=========================================  ========  =========  =========

The worst paths of the first run, for the RTL's owners (depth counts logic
cells, buffers apart):

.. code-block:: text

     slack  depth  buffers  wire (um)  dist (um)  start  ->  end
    -129.9      8       12        702        640  rx_sos_q  ->  u_seq.events[2]
    -121.6     22        4         47         16  u_merge.stream_data[33]  ->  u_mon.square[2][30]
     -92.4     15        8         52         46  u_mon.half_power[0][16]  ->  u_mon.beat_power[32]
     -89.9     16        4         63         25  u_mon.square[2][0]  ->  u_mon.half_power[0][31]
     -74.5      1       13        751        724  core_rst_n  ->  cx_valid_q/RESETN

Once the repair ran in full, each of these met. They stay the nearest to the
clock and are the RTL's own: the basis-lead flag (``events[2]``) combines
the ``rx_`` port register at the west edge with the ``bs_`` port register at
the east edge in one cycle, the monitor squares a 16-bit component in one
cycle (22 levels), and the asynchronous clear of ``cx_valid_q`` runs from the
``core_rst_n`` pin at the south centre to the west edge.

Not checked in these runs: the clock tree, hold at the fast corner, routing.
