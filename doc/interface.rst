Subotica-ICP interface
======================

The block has three AXI4-Stream ports on ``clk_core``, a four-phase register
port on ``clk_cfg``, two resets and the scan ports. Every stream port and the
register port is registered at the boundary, and no combinational path runs
from an input port to an output port.

Ports
-----

.. list-table::
   :header-rows: 1

   * - port
     - width
     - direction
     - clock
     - edge
     - function
   * - ``clk_core``
     - 1
     - in
     -
     - west
     - core clock, 888.8 ps
   * - ``clk_cfg``
     - 1
     - in
     -
     - west
     - register port clock, 5 ns
   * - ``rst_core_n``
     - 1
     - in
     - async
     - west
     - core reset, active low
   * - ``rst_cfg_n``
     - 1
     - in
     - async
     - west
     - register port reset, active low
   * - ``cfg_req``
     - 1
     - in
     - ``clk_cfg``
     - west
     - request
   * - ``cfg_we``
     - 1
     - in
     - ``clk_cfg``
     - west
     - 1 for a write
   * - ``cfg_addr``
     - 10
     - in
     - ``clk_cfg``
     - west
     - word address
   * - ``cfg_wdata``
     - 32
     - in
     - ``clk_cfg``
     - west
     - write data
   * - ``cfg_ack``
     - 1
     - out
     - ``clk_cfg``
     - west
     - acknowledge
   * - ``cfg_rdata``
     - 32
     - out
     - ``clk_cfg``
     - west
     - read data, valid while ``cfg_ack`` is high after a read
   * - ``s_pt_tdata``
     - 64
     - in
     - ``clk_core``
     - south, middle
     - point word
   * - ``s_pt_tdest``
     - 1
     - in
     - ``clk_core``
     - south, middle
     - 0 for a normal-path point, 1 for a correspondence point
   * - ``s_pt_tvalid``, ``s_pt_tlast``
     - 1 each
     - in
     - ``clk_core``
     - south, middle
     -
   * - ``s_pt_tready``
     - 1
     - out
     - ``clk_core``
     - south, middle
     -
   * - ``s_ref_tdata``
     - 128
     - in
     - ``clk_core``
     - south, east third
     - reference pixel word
   * - ``s_ref_tvalid``, ``s_ref_tlast``
     - 1 each
     - in
     - ``clk_core``
     - south, east third
     -
   * - ``s_ref_tready``
     - 1
     - out
     - ``clk_core``
     - south, east third
     -
   * - ``m_nrm_tdata``
     - 128
     - out
     - ``clk_core``
     - south, west third
     - output pixel word
   * - ``m_nrm_tvalid``, ``m_nrm_tlast``
     - 1 each
     - out
     - ``clk_core``
     - south, west third
     -
   * - ``m_nrm_tready``
     - 1
     - in
     - ``clk_core``
     - south, west third
     -
   * - ``scan_en``, ``test_mode``
     - 1 each
     - in
     - static in each mode
     - west
     - scan shift enable, test mode
   * - ``scan_in``
     - 16
     - in
     - ``clk_core``, ``clk_cfg``
     - west
     - chain inputs, chain 15 on ``clk_cfg``
   * - ``scan_out``
     - 16
     - out
     - ``clk_core``, ``clk_cfg``
     - west
     - chain outputs, low in functional mode

Timing budgets at the ports, counted from the mean clock arrival at the port
registers:

.. list-table::
   :header-rows: 1

   * - ports
     - input delay
     - output delay
   * - ``s_pt_*``, ``s_ref_*``, ``m_nrm_*``
     - 400 ps
     - 355 ps
   * - ``cfg_*``
     - 2.5 ns
     - 2.5 ns

Data words
----------

Point word (``s_pt_tdata``):

.. list-table::
   :header-rows: 1

   * - bits
     - field
   * - 15:0
     - x, signed, 2 mm
   * - 31:16
     - y
   * - 47:32
     - z
   * - 48
     - return flag, 1 when the point has a return
   * - 63:49
     - tag, carried to the output unchanged

Pixel word (``m_nrm_tdata`` and ``s_ref_tdata``):

.. list-table::
   :header-rows: 1

   * - bits
     - field
   * - 47:0
     - point x, y, z as in the point word
   * - 57:48
     - normal x, Q1.8
   * - 67:58
     - normal y
   * - 77:68
     - normal z
   * - 78
     - ``point_valid``, the point's return flag
   * - 79
     - ``normal_valid``
   * - 86:80
     - beam
   * - 96:87
     - column
   * - 111:97
     - tag
   * - 127:112
     - zero on output, ignored on input

When ``normal_valid`` is clear, the normal fields are zero. One frame's output
stream is the next frame's reference stream.

Point stream
------------

Beats with ``s_pt_tdest`` = 0 belong to the frame whose normals are being
estimated. They are sent in column order, beam 0 to 127 within a column, and
``s_pt_tlast`` on beam 127 of the last column ends the frame. ``s_pt_tlast``
on another beam is ignored. Each such beat gives exactly one output beat on
``m_nrm``, in the same order, and the last one carries ``m_nrm_tlast``. A
frame has any number of whole columns, 1,024 for a full scan, and the column
field counts modulo 1,024.

Beats with ``s_pt_tdest`` = 1 are the points of a correspondence pass, in the
same order, and ``s_pt_tlast`` on such a beat ends the pass's point stream.
They are taken only while a pass is active and before that pass's tdest 1
``tlast``. A tdest 1 beat that arrives earlier is held in the tdest 1 queue,
and once that queue is full, in the skid buffer, which holds back the tdest 0
beats behind it. A DMA engine therefore starts a pass before sending more than
8 of its tdest 1 beats. At most 10 tdest 1 beats are taken before ``START``:
8 in the queue and 2 in the skid buffer.

The DMA engine keeps the tdest 0 beats to at most one per 160/N cycles on
average, in bursts of at most 8 beats, N being the ``ENGINES`` register. The
block then takes one tdest 1 beat every four cycles.

Reference stream
----------------

The reference stream carries the previous frame's pixel words in column order,
beam 0 to 127 within a column, with ``s_ref_tlast`` on the last beat. Columns
are whole (128 beats, each beam once) and ascend by one modulo 1,024. A column
is used only once all 128 of its beats have been written. With a short or
skipped column the results are no longer independent of stream timing. Beats are taken only
while a pass is active and before that pass's reference ``tlast``.
``s_ref_tready`` is low while no pass is active, so no reference beat is taken
before ``START``. Once all the pass's points have read the band, the remaining
beats up to the reference ``tlast`` are accepted and dropped. Beats of the
next pass wait for its ``START``.

Output stream
-------------

``m_nrm`` emits one pixel word for every tdest 0 point, in input order. The
point, beam, column and tag are those of the input point, ``point_valid`` is
its return flag, and the normal is valid when the point's 3x3 window has a
valid centre and at least 5 valid pixels. ``m_nrm_tvalid`` stays high until
the beat is taken, and the beat does not change meanwhile.

Register port
-------------

An access is a four-phase handshake on ``clk_cfg``. The master drives
``cfg_we``, ``cfg_addr`` and ``cfg_wdata`` and raises ``cfg_req``, and holds
all four until ``cfg_ack`` rises. The block performs the access in
``clk_core`` and raises ``cfg_ack``, with ``cfg_rdata`` valid for a read. The
master then lowers ``cfg_req``, and the block lowers ``cfg_ack``. The next
request may rise in the cycle after ``cfg_ack`` is seen low. ``clk_cfg`` may
stop between accesses once ``cfg_ack`` is low. An access takes about 3
``clk_cfg`` and 3 ``clk_core`` cycles each way, about 50 ns. After a write,
``cfg_rdata`` is zero. ``cfg_rdata`` changes only in the cycle in which
``cfg_ack`` rises.

Registers are 32 bits wide at word addresses. Unused bits read as zero, and
fields narrower than 32 bits take the low bits of a write and read back
sign-extended where they are signed. An address that is not listed reads as
zero and ignores writes.

.. list-table::
   :header-rows: 1

   * - address
     - name
     - access
     - reset
     - function
   * - 0x000
     - ``ID``
     - R
     - 0x49435001
     - block identifier
   * - 0x001
     - ``ENGINES``
     - R
     - N
     - number of normal engines, bits 3:0
   * - 0x002
     - ``CONTROL``
     - RW
     - 1
     - bit 0 ``NORMAL_ENABLE``
   * - 0x003
     - ``COMMAND``
     - W
     -
     - write bit 0 = 1 for ``START``, reads as zero
   * - 0x004
     - ``STATUS``
     - R, W1C
     - 0
     - bit 0 ``PASS_ACTIVE``, bit 1 ``PASS_DONE``, bit 2 ``ERROR``; writing 1
       to bit 2 clears ``ERROR``
   * - 0x008 to 0x010
     - ``ROTATION0`` to ``ROTATION8``
     - RW
     - 0
     - shadow R, row-major, 16-bit signed Q1.14
   * - 0x011 to 0x013
     - ``TRANSLATION0`` to ``TRANSLATION2``
     - RW
     - 0
     - shadow t, 18-bit signed, 2 mm
   * - 0x014
     - ``GATE``
     - RW
     - 0
     - shadow squared distance limit, 32-bit unsigned, (2 mm)^2
   * - 0x015
     - ``YAW_COLUMNS``
     - RW
     - 0
     - shadow band centre offset, 10-bit signed, columns
   * - 0x040 to 0x079
     - ``SUM0_LO``, ``SUM0_HI`` to ``SUM28_HI``
     - R
     - 0
     - accumulator k at 0x040 + 2k: bits 31:0, then bits 51:32 sign-extended
   * - 0x200 to 0x27F
     - ``BEAM0`` to ``BEAM127``
     - RW
     - 0
     - beam elevation table, 16-bit signed BAU

The accumulators are, in order: the 21 terms of J^T J (00, 01, 02, 03, 04,
05, 11, 12, ..., 55), the six terms of J^T e, e^2 and the match count.

``NORMAL_ENABLE`` = 0 makes the window unit take no tdest 0 beat. Cleared
between frames, once the last output beat of the frame has been taken and
before the port has taken a beat of the next frame, it has no other effect,
and the next frame's beats wait in the tdest 0 queue. Cleared earlier, it
abandons every frame whose last output beat has not been taken. Points whose
windows were not complete give no output, and which those are depends on
timing. Only a frame whose windows were all completed gives an output with
``m_nrm_tlast``.

What the abandon drops follows the beats that the port has taken, which is
what a DMA engine sees. At the port, a frame begins with the first tdest 0
beat taken after reset, after the beat that ends the previous frame, or after
the write that ends a drop (below), and it ends with the tdest 0 beat taken
with ``tlast`` on beam 127; a ``tlast`` on another beam does not end it. The
abandon drops the abandoned frames' beats that wait in the block. When the
port has taken a frame's first beat but not its ``tlast`` beat, the abandon
also drops every tdest 0 beat taken until ``NORMAL_ENABLE`` is set again. A
DMA engine must therefore stop that frame and see its last offered beat taken
before it sets ``NORMAL_ENABLE``, and must offer the next frame only after
that write. Otherwise the tdest 0 beats offered after the clear are kept:
they wait in the tdest 0 queue until ``NORMAL_ENABLE`` is set. The first tdest
0 beat that the window unit takes after ``NORMAL_ENABLE`` changes from 0 to 1
starts a new frame. A write of 1 while ``NORMAL_ENABLE`` is 1 has no effect.

Requests that meet
------------------

.. list-table::
   :header-rows: 1

   * - case
     - outcome
   * - ``START`` while ``PASS_ACTIVE`` is set
     - acknowledged without effect, ``ERROR`` set
   * - write to ``BEAM*`` while ``PASS_ACTIVE`` is set
     - acknowledged without effect, ``ERROR`` set
   * - write to a shadow register during a pass
     - takes effect in the shadow set, used from the next ``START``
   * - read of ``SUM*`` during a pass
     - returns the live value. Each word is that word of a value the sum held,
       but the two words of one sum may come from different points.
   * - band read and reference write on one bank in one cycle
     - the read takes the bank, the write waits
   * - point stream ``tlast`` before reference ``tlast``
     - the remaining reference beats up to its ``tlast`` are dropped, then the
       pass ends
   * - reference ``tlast`` before point stream ``tlast``
     - the remaining points read the band as it stands, then the pass ends
   * - tdest 0 and tdest 1 beats
     - independent, except that a full queue holds back the beats behind it

Resets
------

.. list-table::
   :header-rows: 1

   * - event
     - effect
   * - ``rst_core_n`` low
     - every core register returns to its reset value, the beam table and the
       sums included. ``s_pt_tready`` and ``s_ref_tready`` are low,
       ``m_nrm_tvalid`` is low, and beats in flight are lost. No register
       access is performed once the core registers have taken their reset
       values, within 4 edges of ``clk_core`` after the fall. An access
       performed before then is acknowledged and, for a write, undone.
   * - ``rst_core_n`` low during an access
     - a request that was not yet performed waits and is performed after the
       core reset ends. An acknowledge already given stays until ``cfg_req``
       falls. ``cfg_ack`` never pulses twice for one request.
   * - ``rst_cfg_n`` low
     - ``cfg_ack`` and ``cfg_rdata`` are low and the handshake state on both
       sides is cleared. A write already performed stays. The master starts its
       access again after the reset.
   * - access in the first cycle after a reset ends
     - performed normally, after the synchronizers have passed the reset
       release
   * - frames and passes after ``rst_core_n``
     - the next tdest 0 beat starts a frame. No pass is active until
       ``START``.

Each reset must be held for at least 8 cycles of its own clock, with the
clock running. The ``clk_core`` ports take their reset values within 4 edges
of ``clk_core`` after ``rst_core_n`` falls, since the reset passes a two-stage
synchronizer and a distribution register. ``cfg_ack`` takes its reset value
within 3 edges of ``clk_cfg`` after ``rst_cfg_n`` falls.
With ``test_mode`` = 1 the reset ports act on the registers directly, at the
next edge. A ``cfg_ack`` that is high when ``cfg_req`` falls falls as usual
during a core reset, since the core half of the handshake is not reset by
``rst_core_n``.
