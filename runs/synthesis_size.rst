Synthesis size and the engine count
===================================

The first flat synthesis of the full RTL gave 192,801 cells and
26,832 um2 of standard cells at three engines (run S1, commit 0ec6466,
``make synth`` with the flow settings of that day), against a plan of about
50,000 cells and the sign-off bar of 150,000 logic cells (1.5 times the
locked 100,000). The flow maps every adder with the Kogge-Stone extra map
unless ``SYNTH_OPERATIONS_ARGS`` replaces it, and the RTL itself was larger
than planned.

Two changes followed. The RTL was cut where unit synthesis showed the cells
(shared constant scalers in the engine, exact-width Booth rows in the window,
a time-shared dot product in collect, clock-gated queue entries and a shared
one-hot read path for the beam table), and the flow now passes ``-booth`` in
place of the Kogge-Stone map.

.. list-table::
   :header-rows: 1

   * - run
     - RTL
     - mapping
     - cells
     - buffers
     - area (um2)
     - synthesis time
   * - S1
     - 0ec6466
     - Kogge-Stone map, ABC area script
     - 192,801
     - 35,130 with inverters
     - 26,832
     - 11 min
   * - S2
     - 0ec6466 with part of the cuts
     - ``-booth``, ABC area script
     - 156,432
     - 8,014
     - 23,713
     - 8 min
   * - S3
     - as S2
     - ``-booth``, ABC speed script
     - 149,659
     - 12,074
     - 24,097
     - 20 min
   * - S4
     - b589781
     - ``-booth``, ABC area script
     - 124,305
     - see run P1
     - 20,511
     - 8 min

The speed script saved 4% of cells for 2.5 times the synthesis time, so the
area script stays. ``NUM_ENGINES`` is 3, the least the plan allows, since even
three engines put the block well above 50,000 cells. One engine is about
16,600 cells, so a fourth would add 13% of area for throughput that the frame
budget does not need (157 cycles a normal per engine against 160).

Not checked here: the cell count after placement and repair, which run P1
records.
