Subotica-ICP specification
==========================

Subotica-ICP estimates a surface normal for every point of a lidar range image
and accumulates the point-to-plane normal equations of one Gauss-Newton
iteration against a reference frame. It is hardened as one flat ASAP7 block,
``subotica_icp``, with ``clk_core`` at 1.125 GHz (888.8 ps) and a register port
on ``clk_cfg`` at 200 MHz. The Python model in ``model/`` is the reference for
every output and every sum, and the RTL matches it bit for bit.

The ports, registers and stream protocols are specified in the interface
manual (``doc/interface.rst``). This document covers the function, the number
formats, the micro-architecture, the clocks and resets, the floorplan and the
derivation of the main sizes and margins.

Frame and workload
------------------

A frame is one range image of 128 beams by 1,024 columns, sent in column
order, beam 0 to 127 within each column, so 131,072 points. The block serves
up to four lidars at 20 Hz, which leaves 12.5 ms, or 14.06 M cycles of
``clk_core``, for each frame.

.. list-table::
   :header-rows: 1

   * - work per frame
     - rate
     - cycles
     - share
   * - 20 correspondence passes of 131,072 points
     - one point per 4 cycles
     - 10.49 M
     - 75%
   * - normals of 131,072 points, 4 engines
     - one normal per 40 cycles
     - 5.24 M
     - 37%
   * - register traffic between passes
     - about 70 accesses of 50 ns
     - 0.08 M
     - 0.6%

The two kinds of work run interleaved on the point stream. Each beat carries
``s_pt_tdest``: 0 for a point of the frame whose normals are being estimated,
1 for a point of the current correspondence pass. Normals of frame k are
estimated during the 20 passes of frame k against frame k-1, so one tdest 0
beat comes with every 20 tdest 1 beats, one every 80 cycles on average. The
stream has a single ``tready``, so a full tdest 0 queue also holds back the
tdest 1 beats behind it. The DMA engine therefore paces tdest 0 beats to at
most one per 160/N cycles on average, N being the number of engines, in bursts
of at most 8 beats, the depth of the queue. With N = 3 the normals then need 53
of every 80 cycles and the correspondence load stays at 75%.

Number formats
--------------

.. list-table::
   :header-rows: 1

   * - quantity
     - format
     - unit or range
   * - point coordinate
     - 16-bit signed
     - 2 mm
   * - rotation entry
     - 16-bit signed, Q1.14
     - -2 to +2
   * - translation
     - 18-bit signed
     - 2 mm
   * - transformed point q
     - 18-bit signed, saturated to ±(2^17 - 1)
     - 2 mm
   * - normal component
     - 10-bit signed, Q1.8, saturated to ±511
     - -1.996 to +1.996
   * - angle
     - 16-bit binary angle units (BAU)
     - 65,536 per turn
   * - Jacobian term, residual
     - 18-bit signed, saturated to ±(2^17 - 1)
     - see the normal-equation unit
   * - accumulator
     - 52-bit signed
     - exact over a frame

CORDIC shifts are arithmetic and truncate toward minus infinity. Every other
rounding is to nearest with ties toward plus infinity, ``round(v, k) = (v +
2^(k-1)) >> k``, followed by saturation where a range is given.

Normal path
-----------

Point queue
~~~~~~~~~~~

``u_pt_in`` registers the point stream in a skid buffer and splits it by
``tdest`` into two queues of 8 beats. ``s_pt_tready`` is low when the queue
that the registered beat is bound for is full, so a full queue holds back
the beats of the other kind behind it. The tdest 0 queue feeds ``u_window``
and the tdest 1 queue feeds ``u_proj``.

``u_pt_in`` also decides what a clear of ``NORMAL_ENABLE`` drops (interface
manual, registers), from the beats that the port has taken. It counts the
tdest 0 beats that the port takes, modulo 128, from the frame's first beat to
the beat with ``tlast`` at count 127, which ends the frame. In the first cycle
with the bit at 0 it empties the tdest 0 queue and marks the beats in the skid
buffer, and a marked tdest 0 beat is dropped as it leaves. When the port had
taken a frame's first beat but not its ``tlast`` beat, it also raises
``q0_drop`` until the bit is set again: the tdest 0 queue is held empty, every
tdest 0 beat that leaves the skid buffer is dropped, and the count starts
again from the set. The beats still in the skid buffer at that set are marked
too. Otherwise the tdest 0 beats taken after the clear wait in the queue. No
beat of an abandoned frame reaches the next one.

Window unit
~~~~~~~~~~~

``u_window`` counts beam and column from the frame start: the first tdest 0
beat after reset, after ``NORMAL_ENABLE`` changes from 0 to 1, or after the
beat that ends the previous frame. A frame ends with ``tlast`` on beam 127. A ``tlast`` on
another beam is ignored. The column number is taken modulo 1,024.

The line buffer ``u_line_ram`` (256 x 64) holds columns c-1 and c-2 at
address {c[0], b}. Each arriving point (b+1, c) costs three accesses: the
reads of (b+1, c-1) and (b+1, c-2), then the write of (b+1, c) over
(b+1, c-2). The unit therefore takes one point every four cycles. The three
points of one beam form a slice, and three slices form the 3x3 window around
(b, c-1). A beat at beam 0 completes the window around beam 127 of the column
before the previous one, so every beat completes exactly one window. After the
frame's last beat the unit flushes 129 more windows: the one still pending
and the whole last column, with the column after it invalid.

A pixel of the window is valid when it lies inside the image (beam 0 to 127,
column 0 to the last) and its point has a return. The window around (b, c)
gives a normal when its centre is valid and at least ``N_MIN`` = 5 of its nine
pixels are valid.

Covariance
~~~~~~~~~~

With d the offset of a valid pixel from the centre point and n the number of
valid pixels,

    S1 = sum(d),  S2 = sum(d d^T),  C = n S2 - S1 S1^T.

C is n^2 times the centred covariance and has the same eigenvectors. It is an
exact integer, and C computed from the points themselves instead of the
offsets is the same integer, which the RTL uses to share slice sums between
windows. Its six terms fit in 43 bits.

Normalization
~~~~~~~~~~~~~

With T = c00 + c11 + c22 the trace, the shift s is the least s >= 0 with
T < 2^(22+s). Each term is then rounded, a_ij = round(c_ij, s), with a_ij =
c_ij when s = 0. Every eigenvalue of C is at most its trace, so after the
shift no eigenvalue exceeds 2^22 + 2. Normalizing on the largest term to the
24-bit input range instead would let an eigenvalue reach three times full
scale, and the vectoring pair 8.14 times, past its 27-bit register (design
review, finding S4).

Because the shift never moves C left, a window with a small trace is
diagonalized on few bits, and its normal lies within 0.004 rad of the
eigenvector of C for T >= 2^16 but can be up to 90 degrees off for T < 2^10.

Dispatch and collection
~~~~~~~~~~~~~~~~~~~~~~~

Windows that give a normal go to the engines in turn, engine 0 first after
reset. The others bypass the engines. ``u_collect`` emits one pixel word for
every tdest 0 point, in input order: an engine result when it is that point's
turn, or a bypass word with ``normal_valid`` clear. An engine that cannot
deliver keeps its result and accepts no new work, which stalls the window unit
and then the tdest 0 queue.

Normal engine
~~~~~~~~~~~~~

Each engine diagonalizes the normalized matrix A by three cyclic Jacobi
sweeps over the pairs (0,1), (0,2), (1,2), nine plane rotations in all, while
accumulating the eigenvector matrix V, which starts as the identity.

.. list-table::
   :header-rows: 1

   * - register
     - width
     - format
   * - a_ij (six terms)
     - 26-bit signed
     - integer scale of the normalized matrix
   * - vectoring pair X, Y
     - 27-bit signed
     - integer scale
   * - v_ij (nine terms)
     - 24-bit signed
     - Q2.21, starting at 2^21 on the diagonal

A rotation of pair (p, q), with r the third index, runs as follows.

1. Load X = a_pp - a_qq, Y = 2 a_pq and S = a_pp + a_qq. When X < 0, negate
   X and Y and set the flag ``neg``.
2. Sixteen micro-rotations, one per cycle, i = 0 to 15. The direction is
   d = -1 when Y >= 0 (including Y = 0) and d = +1 when Y < 0. Then

   - X' = X - (X >> 2i) - 2d (Y >> i) and Y' = Y - (Y >> 2i) + 2d (X >> i),
     which turn the vectoring pair twice by atan(2^-i),
   - (u, w) = (a_pr, a_qr) becomes (u - d (w >> i), w + d (u >> i)),
   - each row pair (v_kp, v_kq), k = 0 to 2, turns in the same way as (u, w).

   Where 2i is 27 or more, X >> 2i is the sign of X, and likewise for Y.
3. One scaling cycle, with the constants KI = 39,797 (1/K = 0.607253 in
   Q0.16) and KI2 = 24,167 (1/K^2 = 0.368756 in Q0.16):

   - D = round(X KI2, 16), negated when ``neg`` is set,
   - a_pp = round(S + D, 1), a_qq = S - a_pp, a_pq = 0,
   - a_pr = round(u KI, 16), a_qr = round(w KI, 16), and each of the six
     rotated v terms is replaced by round(v KI, 16).

The double step turns the vectoring pair through 2θ while the other pairs
turn through θ, with no angle register. Because the pair starts with X >= 0,
θ lies within ±45 degrees. The pair grows by K^2 = 2.712, so with \|X\|, \|Y\| at
most 2^22 + 2 it stays below 2^24, two bits inside its 27-bit register.

After the ninth rotation the engine selects the column k of V whose diagonal
term a_kk is smallest, the lowest index on a tie, and hands the three terms
v_0k, v_1k, v_2k to ``u_collect``. A job occupies the engine for 156 cycles:
one load cycle, nine rotations of 17 cycles and two cycles of selection and
hand-off. The RTL overlaps each rotation's load with its first
micro-rotation, which is exact because X - (X >> 0) = 0, and scales the
eigenvector columns one cycle late on three shared scalers. The results are
those of the sequence above.

Orientation and rounding
~~~~~~~~~~~~~~~~~~~~~~~~

``u_collect`` rounds each term to Q1.8, n_i = sat(round(v_ik, 13), ±511), and
forms the dot product of n with the centre point. When the product is
positive, n is negated, so that the normal faces the sensor.

Correspondence path
-------------------

Pass control
~~~~~~~~~~~~

A pass starts with the ``START`` command, which copies the shadow pose, the
distance gate and the yaw offset into the active set, clears the accumulators,
the band's column tags and flags, and the pass counters. tdest 1 beats and
reference beats are taken only while a pass is active, and from each stream
only up to its ``tlast``. Beats that arrive earlier wait in their buffers until
the next ``START``. A pass ends when both streams have delivered ``tlast`` and
the last point has been accumulated. The sums are then stable until the next
``START``, which also clears ``PASS_DONE``.

Projection
~~~~~~~~~~

``u_proj`` takes one tdest 1 point every four cycles.

1. q_i = sat18(round(sum_j R_ij p_j, 14) + t_i), with three 16 x 16 multipliers
   over four cycles.
2. Azimuth: CORDIC vectoring of (q_x, q_y) in 20-bit signed registers. When
   q_x < 0 the pair is negated and the angle starts at 32,768, else at 0.
   Sixteen steps, i = 0 to 15: when y >= 0, x += y >> i, y -= x >> i and the
   angle grows by ATAN_i, else x -= y >> i, y += x >> i and the angle falls
   by ATAN_i (both updates use the x and y from before the step). The angle is
   kept modulo 2^16. The table ATAN_i = round(atan(2^-i) 65536 / 2π) is 8192,
   4836, 2555, 1297, 651, 326, 163, 81, 41, 20, 10, 5, 3, 1, 1, 0. Each
   CORDIC is folded onto four step units that run four steps each, one per
   cycle, which keeps one point every four cycles.
3. The column is c = ((az + 32) >> 6) mod 1,024, the azimuth rounded to the
   nearest of 1,024 columns, since a column's azimuth is its centre.
4. Elevation: the final x of the azimuth CORDIC is K r_xy. The vectoring pair
   (x, round(q_z KZ, 14)) with KZ = 26,981 (K in Q1.14) runs the same sixteen
   steps from an angle of 0 in 21-bit signed registers, since the pair grows
   to 4.7 times 2^17, giving el as a signed 16-bit angle.
5. Beam: a seven-step binary search of the 128-entry beam table E (16-bit
   signed BAU). Starting from j = 0, for k = 6 down to 0, j becomes j + 2^k
   when E[j + 2^k] <= el. Then, when j < 127 and E[j+1] - el < el - E[j]
   (17-bit signed differences), j becomes j + 1. For an ascending table the
   result is the nearest entry, the lower index when two neighbouring entries
   are equally near, and, of several equal entries, the last when el is at or
   above them and the first when it is below them. Any table contents give a
   defined result.

Because the azimuth CORDIC runs on q without scaling and its shifts truncate,
its error falls roughly as 1/r_xy: at most 82 BAU from r_xy = 500 (1 m),
49 BAU from r_xy = 1,024 (2 m) and under 7 BAU from r_xy = 8,192 (16 m), and
a point near the sensor can map to the neighbouring column (a column is 64
BAU).

Reference band
~~~~~~~~~~~~~~

The band holds eight reference columns, 1,024 pixels, in four banks. Pixel
(b, c) lives in bank b[1:0] at address {c[2:0], b[6:2]}: its point and
``point_valid`` in ``u_band_pt[bank]`` and its normal and ``normal_valid`` in
``u_band_nrm[bank]``. Each reference beat is written at its own beam and
column fields. A write takes the cycle only when no read needs that bank.

Each of the eight column slots keeps the column number it holds and a count of
the beats written to it since that column first arrived. A slot is complete
when 128 beats have been written. c_hi is the newest complete column. Reset
and ``START`` clear every slot, so data from an earlier pass is never used.
Columns are compared by their signed 10-bit difference, in which a difference
of exactly 512 counts as negative.

Each tdest 1 point has a band centre m = (k >> 7) + YAW_COLUMNS modulo 1,024,
where k counts the pass's tdest 1 beats from 0. The band centre follows the
point's position in the stream and the yaw offset that software sets for the
pass, never the prediction, so no single point can move it.

- The oldest waiting point reads the band once the signed difference
  c_hi - m is at least 3, or once the reference stream has delivered its
  ``tlast``.
- The reference stream writes only while no column is complete yet or
  c_hi - m_r is less than 4, where m_r is the band centre of the oldest point
  that has not yet read the band.
- After the tdest 1 ``tlast`` has read the band, the remaining reference beats
  up to the reference ``tlast`` are accepted and dropped.

The band at each read therefore holds columns m - 3 to m + 3, complete, and
at most part of column m + 4 in the slot of column m - 4, whatever the timing
of the two streams. Reads and writes overlap in steady state: while the 128
points of centre m are read, the reference fills column m + 4, and the first
point of centre m + 1 finds c_hi = m + 4 and proceeds at once.

Association
~~~~~~~~~~~

``u_assoc`` looks up the predicted pixel (beam, c). The point matches when all
of these hold:

- the point has a return,
- the signed difference c - m lies within -3 to +3,
- slot c[2:0] holds column c and is complete,
- the stored pixel has ``point_valid`` and ``normal_valid`` set,
- the squared distance sum_i d_i^2 is at most ``GATE``, with
  d_i = sat18(q_i - r_i).

Every other point is a miss and adds nothing. Read data is registered beside
each macro before the bank mux.

Normal equations
~~~~~~~~~~~~~~~~

For a match, with n the stored normal and d the offset above,

- e = sat18(round(n · d, 4)), the residual in units of 0.125 mm,
- J = [n_x, n_y, n_z, m_x, m_y, m_z] with m = sat18(round(q x n, 8)) in
  units of 2 mm,

and ``u_neq`` adds the 21 terms J_i J_j (i <= j, row-major), the six terms
J_i e, e^2 and 1 into 29 accumulators of 52 bits. Every term lies within
±(2^17 - 1), so with at most 2^17 points a frame no sum exceeds
2^17 (2^17 - 1)^2 < 2^51. The nine products that form e and the cross
product use three 18 x 10 multipliers over four cycles. The 28 accumulated
products share seven multipliers over the same four cycles: three of 18 x 18
and four of 18 x 10, which always take a normal component as one operand.
Each multiplier has two pipeline stages.

Each accumulator is held as two 26-bit halves, and the high half adds the low
half's carry one cycle after the low half is written. The read port pairs the
high half with a copy of the low half that is loaded with it, so a read during
a pass returns a value that the sum held. The match count is read the same way.

Memories
--------

.. list-table::
   :header-rows: 1

   * - instance
     - macro
     - size (um)
     - contents
   * - ``u_line_ram``
     - fakeram_256x64
     - 16.72 x 42.0
     - columns c-1 and c-2: bits 47:0 the point, 48 the return flag, 63:49 the
       tag
   * - ``u_band_pt[0..3]``
     - fakeram_256x64
     - 16.72 x 42.0
     - band points: bits 47:0 the point, 48 ``point_valid``
   * - ``u_band_nrm[0..3]``
     - fakeram7_256x32
     - 8.36 x 42.0
     - band normals: bits 29:0 the normal, 30 ``normal_valid``

The macros are single-port, with all pins on the west edge on M4. Their
Liberty is a single typical view, so their arcs take the 10% derate. A read
takes 227 ps, so read data is registered beside each macro before any logic.
The macros sit behind the wrappers ``icp_sram_256x64`` and
``icp_sram_256x32``.

Clocks and resets
-----------------

.. list-table::
   :header-rows: 1

   * - clock
     - period (func)
     - period (shift)
     - uncertainty setup, hold
     - domain
   * - ``clk_core``
     - 888.8 ps
     - 5 ns
     - 27 ps, 8 ps
     - everything but the clk_cfg half of the register port
   * - ``clk_cfg``
     - 5 ns
     - 5 ns
     - 150 ps, 8 ps
     - ``u_cfg_port``

The clocks are asynchronous. ``cfg_req`` crosses into ``clk_core`` through an
``icp_sync``; address, write flag and data are held by the protocol and taken
when the synchronized request is seen. The acknowledge returns through a
second ``icp_sync``, and the read data, held in ``clk_core`` from before the
acknowledge, is registered into ``clk_cfg`` when the synchronized acknowledge
is seen.

``rst_core_n`` and ``rst_cfg_n`` are asserted asynchronously at the ports and
released through a two-stage ``icp_sync`` in their own domain. Each
``clk_core`` unit then takes the core reset from a distribution register of
its own, so that no reset net spans the die and the reset term of each clock
gate enable starts inside its unit. Flip-flops use the synchronized reset
synchronously, because the kit has no scan flip-flop with an asynchronous
reset. Each reset must be held low for at least 8 cycles
of its clock with the clock running. The core half of the handshake is reset
by ``rst_cfg_n`` brought into ``clk_core`` through its own ``icp_sync``, so
that a core reset in mid-access cannot give a second acknowledge. In test
mode (``test_mode`` = 1) the reset ports drive the synchronized resets
directly, so that scan controls them.

Every clock gate is an ``icp_clock_gate``, whose test enable is ``scan_en``.
Each gate is held open while its domain's synchronized reset is asserted, so
that the reset reaches gated registers.

Clock tree
~~~~~~~~~~

``clk_core`` enters on the west edge and drives 15,921 sinks: 14,966
flip-flops behind the 346 clock gates, 946 ungated flip-flops and the nine
SRAMs. The tree builder balances the gates on one tree from the port,
counting each gate's own subtree as its insertion delay, and puts the
ungated flip-flops on a second tree that starts behind a chain of delay
buffers at the root, so that both kinds arrive together on average. Since
the critical paths run from ungated registers into gated ones, delay buffers
are then taken out of that chain, from the root end, while each improves
setup TNS by a tenth or more; in run C4 four came out, and the ungated
flip-flops arrive 92 ps before the gated ones on average. The SRAMs are taken off the clock
before the tree is built and joined after it to a net of the buffered tree,
within 100 um of their clock pin, whose arrival plus the wire to the pin is
nearest the mean clock arrival of the registers that drive their inputs, one
SRAM to a net, so that each SRAM is clocked with the registers that it
exchanges data with and not ahead of them on the gates' tree. Before
routing, the tree's wires are estimated as M5 (19 ohm/um), since the tree is
routed on M4 to M7, and its root nets take the builder's double-spacing
rule. Once the tree is built, the scan chains are stitched again so that
flip-flops on one leaf net follow each other, before the stage's setup
repair. Hold is then repaired on that final scan order with placement
parasitics, to the 15 ps margin, with the kit's HB delay cells allowed for
this repair alone, since most endpoints are SRAM inputs whose Liberty asks
50 ps of hold; global routing repairs what its parasitics leave.

After detailed routing, the ECO stage extracts the routed block and measures
each port register's clock latency at SS and FF as the constraints measure
the mean clock arrival (midway between the early and late arrival, against
the mean over all the clock's registers). The port registers more than 36 ps
before that mean at either corner get one BUFx4 in front of their clock
pins, one buffer for each leaf net, so that every port register stays within
the 44.4 ps (5% of the period) from the mean that sign-off allows them.
Hold is then repaired once more, with the extracted parasitics at both
corners, to a 10 ps margin. In run R9 the step moved 82 port registers on
18 leaf nets of the normal output stream from 45.8 ps to at most 36.9 ps
before the mean at SS, and hold repair added 88 buffers after it; sign-off
then read 36.6 ps as the port registers' largest distance from the mean.
Run R10, the release build, repeated these figures.

The two trees share only the root buffer, so a path from an ungated register
to a gated one gets almost no reconvergence credit and pays the derates on
its whole clock path. Run C3 measured, at SS with placement parasitics, an
insertion of 404.7 to 505.5 ps at gated flip-flops and 450.2 to 564.0 ps at
ungated ones and SRAMs, and on the worst 100 paths 0.7 shared clock cells and
6.6 ps of credit on average. A tree without insertion delay shares two cells
and twice the credit, but clocks the ungated registers 100 ps early, and
chains of delay buffers on its ungated leaves did not recover setup in the
probes of that run. ``clk_cfg`` drives 81 flip-flops from its own small tree.

Size
----

The block is sized from the frozen netlist, the flow's synthesis of the
frozen RTL at commit 4b2c49e (``1_2_yosys.v``) with three engines. It contains
134,460 standard cells on 16,620 um2, among them 15,993 flip-flops and 346
clock gates, besides the nine macros. The table is generated by
``scripts/unit_cells.py`` from that netlist and the kit's LEF footprints.
Flat synthesis keeps the names of flip-flops, clock gates and macros only, so
the script counts every other cell with the unit that most of its loads belong
to, and a cell that drives only ports with the unit of its drivers. The top
level holds the reset synchronizers and distribution registers.

.. list-table::
   :header-rows: 1

   * - unit
     - cells
     - flip-flops
     - area (um2)
   * - ``u_pt_in``
     - 1,750
     - 1,075
     - 372
   * - ``u_window``
     - 26,452
     - 2,607
     - 3,258
   * - ``g_engine[0]``
     - 16,799
     - 688
     - 1,811
   * - ``g_engine[1]``
     - 16,689
     - 688
     - 1,801
   * - ``g_engine[2]``
     - 16,713
     - 688
     - 1,802
   * - ``u_collect``
     - 4,642
     - 968
     - 630
   * - ``u_proj``
     - 21,413
     - 4,203
     - 2,928
   * - ``u_band``
     - 2,388
     - 769
     - 368
   * - ``u_assoc``
     - 2,945
     - 666
     - 427
   * - ``u_neq``
     - 22,938
     - 2,978
     - 2,944
   * - ``u_regs``
     - 1,455
     - 567
     - 239
   * - ``u_cfg_port``
     - 256
     - 79
     - 36
   * - top level
     - 20
     - 17
     - 5
   * - total
     - 134,460
     - 15,993
     - 16,620

The first estimate of about 50,000 cells, made before any synthesis, is
replaced by a planned count of placed and routed cells, without taps,
fillers, decaps and macros. It is the sum of three terms.

- Synthesized cells, 134,460, as in the table.
- Clock tree, 3,000 cells. The tree drives 16,348 sinks (the flip-flops, the
  clock gates and the macros), for which the tree of run R2 used 2,105 clock
  buffers and 835 clock inverters, one cell for every 5.6 sinks.
- Repair buffers, 15,200 beyond the 6,400 buffers of synthesis, which global
  placement removes and design repair replaces. Design repair at placement
  left 9,423 cells more than synthesis on this netlist (run P4), and setup
  repair after the tree added about 2,430 (run C2), for which 9,500 and 2,500
  are allowed. Hold is repaired on the final scan order, at the tree stage
  and again at global routing. On that order
  2,834 endpoints, 18% of the flip-flops, fell short of the 15 ps hold margin
  in runs R1 and R2, and each took about one buffer, so 3,200 buffers are
  allowed, one for every five flip-flops.

The planned count is therefore 134,460 + 3,000 + 15,200 = 152,660 cells. The
setup repair after global routing and the ECO stage's buffers have no term
of their own, so they must fit in the margin that the floorplan check
reports. Run R2 placed and routed 154,126 cells, 1,466 over the plan; run
R9, whose flow repairs hold once on the final scan order and again after
routing, placed and routed 150,737, 1,923 under it, as did run R10.
It repaired hold twice, at the tree on the scan order by location (10,625
buffers, 8,491 of them removed with that order) and again on the final order,
and it kept the 2,134 buffers of the first repair that still had loads.

Floorplan
---------

The outline is a rectangle of width to height 1.5 to 1, set at the RTL freeze
to 53% utilization (standard cells, taps and macros over the core) when
placement starts, and kept since then. The repaired RTL of release 1.0.1
synthesizes smaller and starts at 51.79% in the same outline. The
nine macros stand in one row along the north edge of the core, flush with
it: the line buffer at the west end above the window unit, then the four band
pairs, each point macro mirrored (MY) against its normal macro (R0) so that
both pin edges face one channel with tapped rows, in which the read registers
sit. If the row does not fit the outline, the last two pairs move down the east
edge.

Below the macros, the engines occupy the centre and west, ``u_window`` sits
between the line buffer and the point stream pins, ``u_collect`` is in the
south-west beside the output stream pins, ``u_proj`` and ``u_assoc`` are below
the band, and ``u_neq`` is in the south-east. ``u_regs`` and ``u_cfg_port``
sit on the west edge by the register port, and the beam table sits with
``u_proj``.

The streams sit on the south edge (output stream in the west third, point
stream in the middle, reference stream in the east third). The register port,
the test ports, the clocks and the resets sit on the west edge.

Signals route on M1 to M7. Every third M7 track (a reserved track every 0.192 um) is
kept free of the block's wires for the top level's buses, by obstructions
that the flow draws. Any M7 wire wider than 0.032 um needs 0.072 um spacing,
so a wider strap would always cover a reserved track. The power grid
therefore has M1 and M2 rails, a mesh of widened M5 and M6 straps that carries
the current, straps over the macros to reach their M4 supply pins, and
minimum-width M7 straps on unreserved tracks that are the block's supply
pins. M8 and M9 stay empty for the top's grid, whose M8 straps feed the M7
pins where they cross. Static drop is judged with the top's M8 grid taken as
one VDD and one VSS strap in every 21.6 um, VDD 5.4 um and VSS 16.2 um above
the die's lower edge, so each supply is fed at 760 points
(``signoff/power_sources.toml``, written by ``scripts/power_sources.tcl``).

Timing
------

The micro-rotation loop of each engine (register, shifters by i and by 2i
with one-hot selects registered a cycle early, the steering by d, 3-to-2
compression, a 27-bit add, register) is the longest recurrence. It closes as
a single-cycle path with no timing exception, and its worst slack is reported
for each engine at the slow corner after extraction. The product reduction
into the accumulators and the band read through the bank mux into the
distance gate are split into pipeline stages. Synthesis maps with LVT first,
which gives the flip-flops and clock buffers, and SLVT is used only for
repair, at most 28% of cells.

Test
----

The block has full scan, inserted on the placed database: flip-flops are
swapped to scan flip-flops and stitched by location into 16 chains, the
``clk_cfg`` flip-flops on a chain of their own. Once the clock tree is built,
the chains are stitched again so that flip-flops on one leaf clock net follow
each other, which keeps most shift paths on a common clock path and free of
hold buffers. No chain ends on a synchronizer's first stage. The scan ports
stand in the RTL, with ``scan_out`` tied low until insertion.

RTL freeze
----------

The RTL is frozen at commit d81b42c, the last change to ``rtl/``, which gave
each unit its own reset distribution register after the placement timing of
the clock-gate enables. At 53% utilization the frozen netlist (134,460
standard cells and the nine macros after synthesis) gives a die of 257.58 x
171.72 um, 44,232 um2, with the core 1.08 um inside it. A later change to
the RTL needs a reason from a report, a review finding or a failing test,
named in its commit.

Commits 09899c9 and 4fa1cc9 are the two such changes so far. The first
repairs the live sum read and the abandoned frame (design review, rows D1 and
D2), each with a bench run that fails before it. Its netlist has 127,781 standard cells on
16,033 um2 by synthesis's own report, against 134,460 cells on 16,520 um2 for
the frozen netlist. The 756 new flip-flops add 220 um2, while the mapping of
the logic shrinks, by 4 to 7% of the cells with either repair alone. The
outline stays as frozen. Run R11 placed and routed it at 145,549 cells, and the
ECO stages of runs R12 and R13 brought it to 145,847 (release 1.0.1).
Commit 4fa1cc9 makes what a clear of ``NORMAL_ENABLE`` drops follow the
beats taken at the port (design review, row D3), with two bench tests that
fail before it. Its netlist has 126,403 standard cells by synthesis's report
in runs R14 and R15 (release 1.0.2).
