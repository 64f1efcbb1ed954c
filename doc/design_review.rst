Design review
=============

The plan was reviewed before design work against concrete cases, and again
later by a second reading of the plan and the requirements. Each finding
below gives the failing case, its severity, the fix or the reason for none,
and the test or run that covers it. Model tests are in
``model/test_icp_model.py``, bench runs are the ``+test=`` runs of
``tb/subotica_icp_tb.sv``. Rows D1 and D2 are defects of release 1.0's RTL
and row D3 of release 1.0.1's, seen at the ports with legal input.

.. list-table::
   :header-rows: 1
   :widths: 5 30 7 24 14 20

   * - id
     - failing case
     - severity
     - fix
     - covered by
     - result
   * - R1
     - Pair (0,1) with a00 = 2, a11 = 3, a01 = 1: the vectoring pair turned
       the other way from the other pairs, leaving a01 at 0.89 after it was
       cleared, and the pre-negation swapped the rebuilt diagonal.
     - high
     - Vector (a_pp - a_qq, 2 a_pq), for which every pair turns the same way.
       Keep the negation as a flag and rebuild the diagonal from the
       unchanged sum and the signed difference.
     - model test against a floating-point eigen-solver, planar and random
       matrices in both diagonal orders; bench ``normals`` bit-exact
     - 33 model tests pass; bench ``normals`` passes bit-exact (16 of 16
       bench runs at d81b42c)
   * - R2
     - e needs 3 products and q x n needs 6, on top of 28 accumulated ones:
       37 products on 7 multipliers take 6 cycles, 15.7 M cycles a frame.
     - high
     - Three 18 x 10 multipliers of their own form e and J. The seven
       shared ones serve the 28 accumulated products.
     - bench ``workload``, figure ``corr_cycles``
     - ``workload`` measures 4.000 cycles per correspondence (goal 4.0)
   * - R3
     - A point proceeded once beam 0 of its column was written; a tvalid gap
       decided hit or miss; the first pass read columns of an earlier frame.
     - high
     - Per-slot column tag and 128-beat count, cleared at reset and START.
       Read and write rules that make the band at each read follow from the
       point sequence alone.
     - model test of random stream interleavings; bench ``yaw_wrap``,
       ``two_passes``, ``gaps``
     - model tests pass; ``yaw_wrap``, ``two_passes`` and both ``gaps``
       runs pass
   * - R4
     - Points of column 5 at 5 m spread over 316 to 324 angle units, and the
       top ten bits gave column 4 for half of them.
     - high
     - Round the azimuth to the nearest column.
     - model test of the column rounding; bench ``self_match``
     - model test passes; ``self_match`` passes
   * - R5
     - Two sequential micro-rotations need two shift-and-add stages, and the
       merged form needs a second shifter by 2i, five mux levels.
     - high
     - The merged form is the specified one; shifter selects are one-hot and
       registered a cycle early; the loop may use SLVT.
     - per-engine loop slack report at the slow corner
     - loop slack +16.1, +7.8 and +7.8 ps for engines 0 to 2 at the slow
       corner with sign-off's extracted parasitics (run R2); +1.0, -0.8 and
       -1.8 ps after the tree with placement parasitics (run C2)
   * - R6
     - A short core reset after a read's acknowledge let the core see the
       request again and pulse ``cfg_ack`` twice.
     - high
     - The core half of the handshake is reset from ``rst_cfg_n`` only, and
       performs no access while the core is in reset.
     - bench ``reset_core``, ``reset_cfg``
     - ``reset_core`` and ``reset_cfg`` pass
   * - R7
     - The beam table reloaded in mid-pass, or START in mid-pass, mixed two
       tables or cleared sums with points in flight.
     - medium
     - Both are acknowledged without effect during a pass and set ``ERROR``.
     - model test; bench ``two_passes``
     - model test passes; ``two_passes`` passes
   * - R8
     - With the reset held 20 cycles, a gate closed at the first edge kept its
       registers at their power-up values.
     - high
     - Every clock gate is held open while its domain's reset is asserted,
       and the minimum reset length is stated.
     - four-state reset simulation; gate-level runs from random starts
     - ``make reset_sim`` passes 8 of 8 checks, and fails with the engine
       gate's reset term removed; sign-off's gate-level runs from random
       starts pass on the routed netlist of run R2
   * - R9
     - At a 1:10 interleave and N = 3 the 4-deep queue filled and held back
       tdest 1 beats, 5.33 cycles per correspondence.
     - high
     - Ratio 1:20, DMA pacing of tdest 0 beats to one per 160/N cycles in
       bursts of 8, queues of 8.
     - bench ``workload``, figures ``corr_cycles`` and ``normal_cycles``
     - ``workload`` measures 4.000 and 52.47 cycles, 157.4 per engine
       (goal 160)
   * - R10
     - An M7 strap of 0.16 um with its 0.072 um spacing blocks 0.336 um,
       which always holds a reserved track.
     - high
     - M7 supply straps of 0.032 um on unreserved tracks only, current on
       widened M5 and M6 straps.
     - CI floorplan check; sign-off ``ir``
     - ``scripts/check_floorplan.py`` finds no shape on a reserved M7
       track (P4), and sign-off's grid check passes on the routed block;
       static drop 1.93% on VDD and 2.24% on VSS (run R2)
   * - R11
     - Terms saturated to -2^17 give products of 2^34, and 2^17 of them sum
       to 2^51, one past the 52-bit range.
     - medium
     - Saturate symmetrically to ±(2^17 - 1).
     - model test of the bound; bench ``saturation``
     - model test passes; ``saturation`` passes
   * - R12
     - With a_pq = 0 every step was said to take the same direction.
     - rejected
     - With a_pp and a_qq apart, the direction follows the sign of y after
       each step and the sequence returns toward zero. With a_pp = a_qq and
       a_pq = 0 the pair stays at zero and the rotation does turn 99.9
       degrees, which is harmless because that 2 x 2 block is a multiple of
       the identity. The sign for y = 0 is specified.
     - model tests with a diagonal matrix, distinct and repeated diagonal
     - model tests pass
   * - S1
     - With the band centre at the largest predicted column, one near point
       predicted 76 columns ahead moved the band there, and the following
       9,200 points missed. A point without a return could do worse.
     - high
     - The band centre follows the pass's beat count and a yaw offset set
       by software. A point outside the band, or without a return, is a
       miss and moves nothing.
     - model test of the band centre; bench ``yaw_wrap``
     - model test passes; ``yaw_wrap`` passes
   * - S2
     - With reads waiting for m + 4 and writes stopped at m + 4, reads and
       writes never overlapped: 5 cycles a correspondence.
     - high
     - Points read once c_hi reaches m + 3 and match columns m - 3 to m + 3,
       while the reference fills column m + 4.
     - bench ``workload``, figure ``corr_cycles``
     - ``workload`` measures 4.000 cycles per correspondence
   * - S3
     - Beats of the next pass arriving before its START could be dropped,
       erased by START, or projected with the old pose, and a consumed
       reference tlast could leave the pass without an end.
     - high
     - Each stream is taken only while a pass is active and up to its own
       tlast; dropping stops at the reference tlast; START keeps buffered
       beats.
     - bench ``two_passes``, ``gaps``
     - ``two_passes`` and both ``gaps`` runs pass
   * - S4
     - A narrow patch along (1,1,1) with all six terms near full scale gave
       an eigenvalue of 3M, a pair of 8.14M against 8M after CORDIC growth,
       a wrapped X and a normal 90 degrees wrong.
     - high
     - Normalize on the trace, so that no eigenvalue exceeds full scale.
     - model test of the narrow patch; bench ``edges`` (windows whose trace
       sits just above a power of two)
     - model test passes; ``edges`` passes
   * - D1
     - A read of SUMk_LO during a pass could return a word that the sum never
       held. The high half adds the low half's carry a cycle after the low
       half is written, and a read in that cycle paired the new low half with
       the old high half, off by a multiple of 2^26.
     - high
     - Read every accumulator and the match count as the high half with a
       copy of the low half loaded on the high half's clock.
     - bench ``live_sums`` (in the ``saturation,live_sums`` run)
     - fails on release 1.0's RTL with 10 torn words in 396 reads, passes on
       the repaired RTL
   * - D2
     - NORMAL_ENABLE cleared in mid-frame left the frame's waiting beats in
       the skid buffer and tdest 0 queue, and they began the next frame. Every
       later beat was shifted, the next ``tlast`` fell on another beam and was
       ignored, and frames stayed shifted until a core reset.
     - high
     - A clear after a frame's first beat and before its ``tlast`` beat
       empties the tdest 0 queue and drops tdest 0 beats until the bit is set
       again. A clear between frames still keeps the next frame's beats.
     - bench ``abandon`` (in the ``normals,abandon,abandon_ended,abandon_flush``
       and ``gaps,abandon,abandon_ended,abandon_flush +seed=2`` runs); model
       test of the abandoned frame
     - both runs fail on release 1.0's RTL (the offered beat is never taken
       and 529 of 640 outputs arrive), and pass on the repaired RTL with 8
       outputs of the abandoned frame before the 640 of the next three
   * - D3
     - A clear of NORMAL_ENABLE dropped what followed from the window unit's
       position, which the port cannot see. Cleared after the port took frame
       A's ``tlast`` beat but before the window unit reached it, it dropped
       the next frame, offered after the clear. Cleared while the window unit
       flushed a frame and the port had taken the first beats of the next
       one, it kept those beats: the DMA engine's offered beat was never
       taken, and after a set anyway they began the frame after it.
     - high
     - ``u_pt_in`` decides the drop from the beats taken at the port: a clear
       drops every tdest 0 beat that waits in the block, and, when the port
       has taken a frame's first beat but not its ``tlast`` beat, every tdest
       0 beat taken until the set (interface manual, registers).
     - bench ``abandon_ended`` and ``abandon_flush`` (in the same two runs);
       model tests of the clear after the port's ``tlast`` and of the clear
       behind an ended frame
     - on release 1.0.1's RTL each test, run alone at seeds 1 and 2, fails
       (``abandon_ended``: 371 outputs where 384 of frames B and C were due
       after frame A's; ``abandon_flush``: the offered beat not taken within
       60,000 cycles, and the next frame shifted); on the repaired RTL both
       pass, with 243 and 139 outputs of the abandoned frame before the whole
       frames; both model tests fail on release 1.0.1's model and pass on the
       repaired one
