Quirpon-FPR readout engine: interface
=====================================

The engine scans a 512-column by 768-row TFT panel through an external gate driver, starts the AFE's conversions and corrects the AFE's samples into 12-bit image rows. This document gives what is seen at the ports and in the registers, fully enough to verify the block from. The arithmetic of a pixel is given in the specification, section Arithmetic.

Ports
-----

Every port except the clocks is timed against ``core_clk`` unless the table names ``axil_clk``. An input is sampled on the rising edge, and an output changes only after a rising edge.

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Width
     - Clock
     - Description
   * - ``core_clk``
     - in
     - 1
     -
     - Core clock, 115.2 MHz
   * - ``axil_clk``
     - in
     - 1
     -
     - Control clock, ``core_clk`` divided by two outside the block, rising edges aligned with ``core_clk``
   * - ``core_rst_n``
     - in
     - 1
     -
     - Core reset, active low, asynchronous assertion
   * - ``axil_rst_n``
     - in
     - 1
     -
     - Control reset, active low, asynchronous assertion
   * - ``scan_en``, ``test_mode``
     - in
     - 1 each
     -
     - Scan shift enable and test mode, both 0 in functional operation
   * - ``scan_in``, ``scan_out``
     - in, out
     - 8 each
     -
     - Scan chains 0 to 6 on ``core_clk``, chain 7 on ``axil_clk``
   * - ``afe_valid``
     - in
     - 1
     - core
     - A sample beat is on ``afe_sample``
   * - ``afe_sample``
     - in
     - 48
     - core
     - Four 12-bit unsigned samples, lane i in bits 12i+11 to 12i
   * - ``afe_convert``
     - out
     - 1
     - core
     - One-cycle pulse that starts one burst
   * - ``afe_samples``
     - out
     - 2
     - core
     - log2 of the burst's samples per column, valid with ``afe_convert``. It changes only at the start of the line that it announces: in the cycle before the line's first strobe, or in the first cycle of a gate-off line, S cycles before its ``afe_convert``
   * - ``gate_start``
     - out
     - 1
     - core
     - Data into the gate driver's shift register, valid with ``gate_shift``
   * - ``gate_shift``
     - out
     - 1
     - core
     - Shift strobe, high for one cycle and low for at least one between strobes
   * - ``gate_group_en``
     - out
     - 4
     - core
     - Output enable of the driver stages whose row index modulo 4 equals the bit index
   * - ``gate_settle_ext``
     - out
     - 1
     - core
     - One-cycle pulse: the next image line is settled for S + E cycles
   * - ``s_map_tvalid``, ``s_map_tready``
     - in, out
     - 1 each
     - core
     - Map stream handshake
   * - ``s_map_tdata``
     - in
     - 64
     - core
     - Dark and gain of four columns (see Map stream)
   * - ``s_map_tlast``, ``s_map_tuser``
     - in
     - 1 each
     - core
     - Last beat of a map row, first beat of a frame's map
   * - ``m_img_tvalid``, ``m_img_tready``
     - out, in
     - 1 each
     - core
     - Image stream handshake
   * - ``m_img_tdata``
     - out
     - 48
     - core
     - Four 12-bit pixels, column 4b+i in bits 12i+11 to 12i
   * - ``m_img_tlast``, ``m_img_tuser``
     - out
     - 1 each
     - core
     - Last beat of a row, and the row flags (see Image stream)
   * - ``s_axil_*``
     - 
     - 
     - axil
     - AXI4-Lite slave, 12-bit address, 32-bit data, ``wstrb``, no ``prot``
   * - ``irq``
     - out
     - 1
     - axil
     - Level interrupt, high while any enabled status bit is set

Panel scan
----------

A frame scans 768 panel rows in image lines of G = 1, 2 or 4 rows each, so a frame has 768/G image lines. The gate driver is taken to be a 768-stage shift register: each rising edge seen on ``gate_shift`` moves every stage up by one and loads ``gate_start`` into stage 0. Row r conducts while stage r holds a one and ``gate_group_en[r mod 4]`` is high.

An image line runs as follows:

1. The sequencer waits until the line's map row is complete in the map cache, a line-buffer slot is free, the previous line has finished its reference decision and the AFE port is not in its quiet wait.
2. It gives G strobes on ``gate_shift``, each high for one cycle and followed by one low cycle. ``gate_start`` is high with each strobe of the first image line of a frame and low otherwise.
3. In the cycle after the last strobe's low cycle it raises ``gate_group_en`` for the classes of the G rows now selected (all four at G = 4) for S cycles, or S + E cycles when the line is extended.
4. In the cycle after the enables fall it pulses ``afe_convert`` with ``afe_samples`` = log2 N.
5. The AFE returns N x 128 beats (see AFE port). The line ends when the last column group has passed the reference decision.

A frame starts when the running engine takes the first row of a frame's map from the map cache. When the engine is running and idle and the cache holds no complete row, it takes the next row in the third cycle after the handshake of that row's last beat, and a row without ``s_map_tuser`` is discarded in that cycle instead (see Map stream). The first strobe of a frame comes in the second cycle after the frame start when no other condition of step 1 holds the line.

After the last image line of a frame the sequencer gives G more strobes with ``gate_start`` and the enables low, using that frame's G, so that no row stays selected when the next frame starts with another G.

A gate-off line opens no row. It gives no strobe, holds the enables low for S cycles and then converts with N = OFF_SAMPLES. Its samples refine the column baselines and produce no image row. A gate-off line follows every GATE_OFF_INTERVAL image lines, counted across frame boundaries, and runs before the next image line, or between frames when it falls after a frame's last line. The count carries over a change of GATE_OFF_INTERVAL. Where it already reaches the new interval, the gate-off line follows the next image line. An interval of 0 clears the count. Such a line may overlap the end-of-frame strobes, which open no row.

Settle extension
~~~~~~~~~~~~~~~~

Columns 508 to 511 are shielded reference columns. After an image line, each corrected reference value is compared with REF_THRESHOLD. When any magnitude exceeds it, and EXT_EN is set and the baselines are ready, ``gate_settle_ext`` pulses once, at most 12 cycles after the last reference sample was at the pins, and the next image line settles for S + E cycles. A gate-off line makes no decision and uses none, so a decision carries over it to the next image line. A line closed by a timeout makes no decision either, and the decision before it carries. EXT_COUNT counts the pulses on ``gate_settle_ext``.

AFE port
--------

After ``afe_convert`` with ``afe_samples`` = log2 N, the AFE sends N x 128 beats, with any gaps. Beat k carries columns 4(k div N) to 4(k div N) + 3 of sample k mod N. A beat is dropped and counted in DROP_COUNT, and sets STATUS_IRQ.DROP, when it arrives while no burst is open or beyond N x 128 beats. A beat in the cycle of ``afe_convert`` is dropped, since the burst opens in the next cycle.

A burst that is not complete BURST_TIMEOUT + 1 cycles after ``afe_convert`` is closed, and a beat in that cycle is dropped. Every column group that has not received all its samples is output as zero pixels, the row is flagged on the image stream, TIMEOUT_COUNT is incremented and STATUS_IRQ.TIMEOUT is set. After a timeout, and after a core reset, ``afe_convert`` is held off and every beat is dropped and counted until ``afe_valid`` has been low for AFE_QUIET consecutive cycles. The wait counts from the cycle after the one in which the burst closes. After a core reset it counts from the second cycle after the one in which ``core_rst_n`` rises. A beat during that wait restarts it. AFE_QUIET must therefore be longer than the longest gap that the AFE can leave inside a burst, or the late beats of a stalled burst can land in the next one.

Map stream
----------

The memory system sends one map row for each image line, in line order, 128 beats a row. Beat b carries columns 4b to 4b + 3, and column 4b + i is in bits 16i + 15 to 16i: the dark offset in the low byte (unsigned, in LSB) and the gain in the high byte (unsigned Q1.7). ``s_map_tlast`` is high on beat 127 of every row and ``s_map_tuser`` is high on beat 0 of the first row of every frame. Gate-off lines take no map row.

The map cache holds four rows. ``s_map_tready`` is low while the core is in reset and while all four rows are full. It checks the framing of every row:

* ``s_map_tlast`` on a beat other than 127, or missing on beat 127, is a map error.
* ``s_map_tuser`` on a beat other than beat 0 is a map error.

On a map error the partial row and the offending beat are discarded, MAP_ERROR_COUNT is incremented, STATUS_IRQ.MAP_ERROR is set and the cache discards beats until the next beat with ``s_map_tuser``. After a core reset it discards beats in the same way until the first beat with ``s_map_tuser``, so the engine always starts on the first beat of a frame's map, whatever the memory system was sending when the reset came.

The sequencer also checks each row's place. A frame starts only on a row that began with ``s_map_tuser``, and rows without it at a frame start are discarded, counted in MAP_ERROR_COUNT and set STATUS_IRQ.MAP_ERROR. A row that began with ``s_map_tuser`` where an image line expects a later row of the frame ends the frame at once: the gate driver is flushed, FRAME_ABORT_COUNT is incremented (MAP_ERROR_COUNT is not), STATUS_IRQ.MAP_ERROR is set and the row starts the next frame. An aborted frame does not count in FRAME_COUNT and does not set STATUS_IRQ.FRAME_DONE. After a map error inside a frame, the frame waits until a row with ``s_map_tuser`` ends it as a misplaced row, or until a core reset. A STOP takes effect only then.

Image stream
------------

Every image line gives one row of 128 beats, in line order. Beat b carries the pixels of columns 4b to 4b + 3. ``m_img_tlast`` is high on beat 127. ``m_img_tuser`` is high on beat 0 of the first row of a frame, and on beat 127 of a row that a timeout closed. The engine never drops data: while ``m_img_tready`` is low the line buffers fill, and when no line-buffer slot is free the sequencer waits before the next gate pulse.

Eight row slots are held. The reader may stream a row while it is still being written, so a row leaves at the rate that it arrives.

Registers
---------

The register file is on ``axil_clk``. Addresses are byte addresses of 32-bit registers. Reads of unmapped addresses return 0, writes to them and to read-only registers are ignored, and every response is OKAY. ``wstrb`` selects the bytes written. In the RW registers a field reads back as written, also a value that acts as another, and bits outside the listed fields read 0. The core works from a copy of the configuration (see Configuration copy). Addresses that are not a multiple of 4 are unmapped. ``irq`` follows STATUS_IRQ one ``axil_clk`` cycle later. Status and counters are read directly from the core domain.

.. list-table::
   :header-rows: 1

   * - Address
     - Name
     - Access
     - Reset
     - Fields
   * - 0x000
     - ID
     - RO
     - 0x46505231
     - Block identifier
   * - 0x004
     - CTRL
     - RW
     - 0
     - [0] ADAPT_EN, [1] EXT_EN
   * - 0x008
     - COMMAND
     - WO
     - 0
     - Write 1: [0] START, [1] STOP, [2] LOAD_WEIGHTS, [3] CLEAR_COUNTERS. Reads 0.
   * - 0x010
     - SCAN_CFG
     - RW
     - 0x0000_0220
     - [1:0] GROUP_LOG2 (3 acts as 2), [5:4] SAMPLES_LOG2, [9:8] OFF_SAMPLES_LOG2 (0 acts as 1)
   * - 0x014
     - GATE_OFF_INTERVAL
     - RW
     - 16
     - [9:0] image lines between gate-off lines, 0 for none
   * - 0x018
     - SETTLE
     - RW
     - 0x0020_0040
     - [15:0] SETTLE_CYCLES S (values under 16 act as 16), [31:16] EXT_CYCLES E
   * - 0x01C
     - BURST_TIMEOUT
     - RW
     - 4096
     - [15:0] cycles after ``afe_convert`` that a burst stays open (values under 1024 act as 1024)
   * - 0x020
     - AFE_QUIET
     - RW
     - 32
     - [7:0] quiet cycles needed before a conversion after a timeout or reset (0 acts as 1)
   * - 0x024
     - ADAPT
     - RW
     - 0x0000_020A
     - [3:0] MU, [11:8] BASE_SHIFT
   * - 0x028
     - REF_THRESHOLD
     - RW
     - 64
     - [15:0] in 1/8 LSB
   * - 0x040 + 4k
     - WEIGHT_INIT[k]
     - RW
     - 0
     - [9:0] signed weight k + 1 loaded by LOAD_WEIGHTS, k < FILTER_TAPS
   * - 0x080
     - IRQ_ENABLE
     - RW
     - 0
     - Same bits as STATUS_IRQ
   * - 0x084
     - STATUS_IRQ
     - RW1C
     - 0
     - [0] FRAME_DONE, [1] DROP, [2] TIMEOUT, [3] MAP_ERROR, [4] EXTEND, [5] AFE_READY (revision 1.3)
   * - 0x100
     - STATUS
     - RO
     - 0
     - [0] RUNNING, [1] INIT_BUSY, [2] BASELINE_READY, [3] COPY_SELECT, [4] QUIET_WAIT (revision 1.3)
   * - 0x104
     - FRAME_COUNT
     - RO
     - 0
     - [15:0] frames completed, wrapping
   * - 0x108
     - LINE_NUMBER
     - RO
     - 0
     - [9:0] image line of the current or last line
   * - 0x10C
     - DROP_COUNT
     - RO
     - 0
     - [15:0] dropped beats, saturating
   * - 0x110
     - TIMEOUT_COUNT
     - RO
     - 0
     - [15:0] bursts closed by timeout, saturating
   * - 0x114
     - EXT_COUNT
     - RO
     - 0
     - [15:0] settle extensions, saturating
   * - 0x118
     - MAP_ERROR_COUNT
     - RO
     - 0
     - [15:0] map errors, saturating
   * - 0x11C
     - FRAME_ABORT_COUNT
     - RO
     - 0
     - [15:0] frames ended by a misplaced map row, saturating
   * - 0x140 + 4k
     - WEIGHT[k]
     - RO
     - 0
     - [9:0] current weight k + 1, sign-extended to 32 bits

Revision 1.3
~~~~~~~~~~~~

Revision 1.3 of the register file adds two bits for the AFE port's quiet wait. Only the metal-change database (``fpr_engine_metal``) implements it. In the frozen, ECO, area-recovered, rebuilt-tree and spare-base databases, STATUS bit 4, STATUS_IRQ bit 5 and IRQ_ENABLE bit 5 read 0 and ignore writes.

STATUS.QUIET_WAIT is high while the AFE port waits for AFE_QUIET quiet cycles, after a timeout and after a core reset, and low otherwise. It follows the wait with the same latency as a beat's acceptance: it is high in every cycle in which a beat would be dropped for the wait. During a core reset it reads 0, as the rest of the core status does, and it rises in the first cycle after the reset synchronizer releases.

STATUS_IRQ.AFE_READY is set when a quiet wait ends, after a timeout or after a core reset, and is cleared by writing 1 to it. It is set at the ``axil_clk`` edge that is the second or the third ``core_clk`` edge after the edge at which QUIET_WAIT falls. IRQ_ENABLE bit 5 lets it reach ``irq``, one ``axil_clk`` cycle later, as for the other bits. A control reset clears STATUS_IRQ.AFE_READY and IRQ_ENABLE bit 5. A core reset leaves both as they are. A wait that a core reset cuts short sets no event, and a core reset asserted after a wait has ended but before that ``axil_clk`` edge drops the event, as it drops the other events in transfer.

Configuration copy
~~~~~~~~~~~~~~~~~~

The copy holds CTRL, SCAN_CFG, GATE_OFF_INTERVAL, SETTLE, BURST_TIMEOUT, AFE_QUIET, ADAPT and REF_THRESHOLD. While the engine is idle, the copy follows the registers with a latency of one ``core_clk`` cycle. A value written is used by the core from the cycle after the one in which ``s_axil_bvalid`` rises for the write. The engine is idle during the initialization after a core reset, between frames whether it is running or not, and in the cycle in which a map row without ``s_map_tuser`` is discarded at a frame start, also when that happens during the AFE port's quiet wait.

At a frame start the copy is frozen until the frame ends, so a write in mid-frame takes effect from the next frame. A frame uses a value when ``s_axil_bvalid`` rose for it before the frame-start cycle, and the old value when it rose in that cycle or later. A gate-off line that runs after a frame's last line also uses that frame's copy, and the copy follows the registers again once the line has ended.

A quiet wait in progress while the engine is idle counts against a new AFE_QUIET from the cycle after ``s_axil_bvalid`` rises. It ends after the first cycle in which ``afe_valid`` has been low for that many consecutive cycles, and a beat after that cycle is dropped without restarting it.

Commands
~~~~~~~~

START makes the engine scan frames back to back. STOP makes it stop after the current frame, and a pending gate-off line still runs. A STOP before the first frame has started cancels the START. START and STOP written together act as STOP. While the core is initializing after a reset, a START waits until the initialization ends. LOAD_WEIGHTS copies WEIGHT_INIT into the weights at the next ``afe_convert`` of either kind of line, replacing the update made after the line before. The update lands within FILTER_TAPS + 3 cycles after a line ends, one weight a cycle, so a WEIGHT read in those cycles can see some weights updated and others not. CLEAR_COUNTERS clears the six counters, and an event in the same cycle is not counted.

Requests that meet
~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Requests
     - Outcome
   * - AXI4-Lite read and write of one register whose read address handshake falls in the cycle in which the write takes effect
     - The read returns the value before the write
   * - AW and W channels
     - Accepted in either order. The write takes effect in the cycle after both have been accepted. One write and one read are outstanding at most
   * - STATUS_IRQ bit written 1 in the cycle in which its event arrives
     - The bit stays set. This holds for AFE_READY too
   * - Adaptation update and LOAD_WEIGHTS in the cycle of one ``afe_convert``
     - LOAD_WEIGHTS wins
   * - WEIGHT_INIT written while a LOAD_WEIGHTS waits
     - The value in the cycle of that ``afe_convert`` is loaded
   * - Configuration written in mid-frame
     - Used from the next frame start
   * - Line-buffer write and read of the same macro in one cycle, N = 1
     - The write wins and the read retries in the next cycle
   * - The same at N of 2 or more
     - The read wins and the write waits one cycle in a holding register
   * - Baseline reads and refine writes on a gate-off line
     - Reads and writes use alternate cycles on both ports of each baseline macro
   * - Map cache write and read of one slot
     - A slot is read only once its row is complete and written again only after its line has ended
   * - A command written while either domain is in reset
     - Dropped, never issued later
   * - START while running, STOP while idle
     - No effect

Resets
------

Both resets are asserted asynchronously and released through a two-stage synchronizer in their own domain. Each must be held low for at least 4 ``core_clk`` cycles (2 ``axil_clk`` cycles). The clocks must run during reset.

A core reset alone stops the scan at once and returns every core register to its reset value. ``s_map_tready``, ``m_img_tvalid``, ``afe_convert`` and the gate strobes are low during it, and AFE beats are ignored. After it ends the engine initializes for about 1,540 cycles (STATUS.INIT_BUSY): it clears both baseline copies, flushes the gate driver with 768 strobes with ``gate_start`` and the enables low, waits for a quiet AFE port and discards map beats up to the next frame start. Weight adaptation and settle extension stay off until the first refined baseline is applied. The configuration and the control registers keep their values, and the register file keeps answering, with core status and counters reading 0 during the reset. Image rows in the line buffers are lost.

A control reset alone returns the registers to their reset values, clears STATUS_IRQ and drops ``irq``. The AXI4-Lite channels accept nothing during it, and ``s_axil_bvalid`` and ``s_axil_rvalid`` are low. The core finishes the current frame from its copy of the configuration and then stops, as after STOP.

The core sees a control reset through a two-stage ``core_clk`` synchronizer, at the second ``core_clk`` edge after the assertion (the third, where the assertion comes close to an edge). From the edge after that, an idle engine starts no frame and issues no command. A frame that starts up to that edge runs from the configuration written before the reset, because the configuration, WEIGHT_INIT and the command toggles return to their reset values only at the first ``axil_clk`` edge after the core has seen the reset. A LOAD_WEIGHTS that is waiting still loads WEIGHT_INIT as it stands at the next ``afe_convert``.
