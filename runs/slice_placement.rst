Slice placement
===============

The slice was taken through placement four times and through the clock tree
twice. Each run used ``make -f flow/flow.mk flow-swp_slice-place`` (and
``-cts``) on 8 threads, and its figures come from
``make report-placed-swp_slice``.

The first run missed by 0.248 ns with a TNS of -24.61 ns. The worst endpoints
were reached from ``scan_en``, with 2,816 loads, and from ``rst_n`` recovery,
both given the 4.5 ns outside budget of the top interface in the flow's SDC.
Both are static in every mode, so the flow's SDC now times ``scan_en``,
``scan_mode`` and ``mbist_mode`` as settled at the clock edge, and the reset's
split was turned round: the slice keeps 4.5 ns for its reset tree and the top
3.0 ns for its pipeline register and scan mux.

The second run missed by 0.188 ns on one path of the PCF unit::

    u_pcf.phase_q[1] -> u_pcf.arrival_delay_q[31]    -0.19
    u_pcf.phase_q[1] -> u_pcf.arrival_delay_q[29]    -0.12

That is a 40-bit sum of the arrival phase and MAX_DELAY in one stage. It was
split in the RTL. The fourth run placed 21,238 cells (334,169 um2) at 55.5% of
a core of 870.24 x 986.58 um and met 7.5 ns with 0.083 ns to spare. Its
tightest path is a 32-bit event counter. After the clock tree, setup slack was
+0.080 ns and hold +0.051 ns with 165 hold buffers, and clock latency ran from
1.44 to 1.59 ns, within the 1.8 ns that the specification gives the slice.
Global routing of that database had no overflow, with 23% of the resources
used.

.. list-table::
   :header-rows: 1

   * - Run
     - Synthesised cells
     - WNS (ns)
     - TNS (ns)
     - Change that followed
   * - slice-1
     - 17,806
     - -0.248
     - -24.61
     - static test controls and the reset split in the flow SDC
   * - slice-2
     - 17,901
     - -0.188
     - -0.31
     - 40-bit PCF sum split in the RTL
   * - slice-4
     - 18,571
     - +0.083
     - 0.00
     - none; the slice's views are written from its clock tree

The synthesised slice has 18,571 cells without ABC's buffers, against 17,000
planned. Its core was sized from that count at 53% with every flop counted as
its scan flop, so the 55.5% after placement is the repair and tap cells.
Not yet run: detailed routing, fast-corner hold after routing, sign-off.
