Interface specification
=======================

The engine is seen from outside through two AXI4-Stream ports, an APB3
register file with an interrupt, and the scan and test ports. Pixels enter on
``s_axis_`` and abundance vectors leave on ``m_axis_``, both on ``clk``. The
host programs the engine through ``apb_``, which runs on ``apb_pclk`` and is
asynchronous to ``clk``. The host sets P, the training count and the LFSR
seed, starts an extraction or an unmixing run, and ends it with STOP. Every
SRAM can also be read and written through an indirect window while the
engine is idle. ``LANES`` is 8.

Ports
-----

Budgets are the largest input or output delay against the named clock. The
smallest is 0 ns. Every input is driven by ``sg13g2_buf_4`` and every output
drives 15 fF. In ``shift`` and ``capture`` every port except the clocks is
timed at 13.5 ns against the clock of the scan group that registers or drives
it, and ``rst_n`` is held high.

.. list-table::
   :header-rows: 1
   :widths: 22 6 6 12 12 14

   * - port
     - dir
     - width
     - clock
     - value in reset
     - budget
   * - ``clk``
     - in
     - 1
     - 8.47 ns (118 MHz)
     -
     -
   * - ``rst_n``
     - in
     - 1
     - asynchronous
     -
     - see `Resets`_
   * - ``apb_pclk``
     - in
     - 1
     - 25.0 ns (40 MHz)
     -
     -
   * - ``apb_presetn``
     - in
     - 1
     - asynchronous
     -
     - see `Resets`_
   * - ``s_axis_tdata``
     - in
     - 32
     - ``clk``
     -
     - 3.4 ns
   * - ``s_axis_tvalid``, ``s_axis_tlast``
     - in
     - 1, 1
     - ``clk``
     -
     - 3.4 ns
   * - ``s_axis_tready``
     - out
     - 1
     - ``clk``
     - 0
     - 3.4 ns
   * - ``m_axis_tdata``
     - out
     - 32
     - ``clk``
     - not defined
     - 4.2 ns
   * - ``m_axis_tvalid``, ``m_axis_tlast``
     - out
     - 1, 1
     - ``clk``
     - 0, 0
     - 4.2 ns
   * - ``m_axis_tready``
     - in
     - 1
     - ``clk``
     -
     - 4.2 ns
   * - ``apb_psel``, ``apb_penable``, ``apb_pwrite``
     - in
     - 1, 1, 1
     - ``apb_pclk``
     -
     - 11 ns
   * - ``apb_paddr``
     - in
     - 12
     - ``apb_pclk``
     -
     - 11 ns
   * - ``apb_pwdata``
     - in
     - 32
     - ``apb_pclk``
     -
     - 11 ns
   * - ``apb_prdata``
     - out
     - 32
     - ``apb_pclk``
     - 0
     - 11 ns
   * - ``apb_pready``, ``apb_pslverr``
     - out
     - 1, 1
     - ``apb_pclk``
     - 0, 0
     - 11 ns
   * - ``apb_irq``
     - out
     - 1
     - ``apb_pclk``
     - 0
     - 11 ns
   * - ``scan_in``
     - in
     - 16
     - group of chain c's first flop, for bit c
     -
     - 13.5 ns
   * - ``scan_out``
     - out
     - 16
     - group of chain c's last flop, for bit c
     - 0
     - 13.5 ns
   * - ``scan_en``
     - in
     - 1
     - ``scan_clk3``
     -
     - 13.5 ns
   * - ``test_mode``
     - in
     - 1
     - static
     -
     -
   * - ``scan_phase``
     - out
     - 1
     - ``scan_clk0``
     - 0
     - 13.5 ns

"Value in reset" is the value while the reset of the port's own clock domain
is asserted. ``apb_prdata`` is meaningful only in the last cycle of a read,
and ``m_axis_tdata`` only while ``m_axis_tvalid`` is high.

Operation
---------

A run begins with a START command and keeps BUSY set until it ends.

EXTRACT. The engine clears MODEL_VALID, loads the LFSR seed and learns P
endmembers. For each endmember it draws a direction, then takes one pass of
exactly TRAIN_COUNT good pixels from ``s_axis_``, so the host streams the
training subset P times. ``s_axis_tready`` is low between passes while the
engine draws the next direction and extends the QR factors, and it stays low
after the last pass while the pseudo-inverse and the inverse Gram matrix are
formed and the active-set unit loads the model. MODEL_VALID is set as soon
as the model is formed, before that load, and from the next pixel after the
load the engine unmixes until STOP. BUSY with MODEL_VALID set therefore means
that the training passes are over and every further pixel is unmixed.

UNMIX. The engine unmixes with the model already in the memories, which must
be valid. ``s_axis_tready`` stays low until the active-set unit has loaded
the model, so the first pixel accepted after a START, whether it follows an
extraction or a LOAD, is unmixed with that model. CONFIG.P must equal the P
of the model.

STOP. Intake stops at the next pixel boundary. A pixel whose first beat has
been accepted is received to its ``tlast``. In unmixing every accepted good
pixel leaves as a vector on ``m_axis_`` before BUSY falls. STOP during the
training passes or the model formation ends the extraction as soon as the
work in flight has finished. MODEL_VALID then stays clear, and every pixel
slot is freed.

A run also ends on its own with a rank error, or with a framing error in a
training pass. In both cases MODEL_VALID stays clear.

The sustained rate at P = 8, with a quarter of the pixels needing one
active-set step, is one pixel in at most 140 ``clk`` cycles, and no
active-set step takes more than 40 cycles.

Streams
-------

Pixel stream
~~~~~~~~~~~~

A pixel is 64 beats. Beat k carries band 2k in ``s_axis_tdata[15:0]`` and
band 2k+1 in ``s_axis_tdata[31:16]``, both signed 16-bit, and ``tlast`` is
high on beat 63 only. A beat is taken when ``tvalid`` and ``tready`` are both
high, and the source must hold a beat until it is taken. ``tready`` can be low
at any beat. It is low at the first beat of a pixel while the engine is not
taking pixels (idle, between training passes, during the model load, after
STOP), while all four pixel slots are full, and once the training pass has
its TRAIN_COUNT good pixels. Backpressure runs from ``m_axis_tready`` through
the output FIFO, the active-set unit, the array and the slots to ``tready``.

Framing. A pixel is good when its ``tlast`` comes on beat 63. A pixel whose
``tlast`` comes earlier ends at that ``tlast``. A pixel with no ``tlast`` on
beat 63 is received and discarded up to and including its next ``tlast``. In
both cases the beat after that ``tlast`` starts a new pixel, the pixel is
discarded, FRAME_COUNT is incremented and STATUS.FRAME_ERR is set. In a
training pass a bad pixel also ends the extraction with ERR_CODE 7. After a
bad training pixel the engine may take one more pixel, which it discards, and
which FRAME_COUNT counts only if it is bad too. In unmixing no vector is sent
for a bad pixel. For example, if the source sends 70
beats with ``tlast`` on the 70th, all 70 are discarded and the next beat is
beat 0 of a new pixel.

A core reset in mid-pixel loses the beats already taken. If the source sends
the rest of that pixel after the reset, those beats arrive as a pixel without
``tlast`` on beat 63 and are discarded as above, which ends an extraction, so
a source should drop them.

Abundance stream
~~~~~~~~~~~~~~~~

Each good pixel of an unmixing run gives one vector of ceil(P/2) beats, in
pixel order. Beat j carries abundance 2j in ``m_axis_tdata[15:0]`` and
abundance 2j+1 in ``m_axis_tdata[31:16]``, in Q1.15 from 0 to 0x7FFF. When P
is odd the upper half of the last beat is zero. ``m_axis_tlast`` is high on
the last beat. A removed endmember's abundance is exactly 0, and a lone
survivor's is 0x7FFF. ``m_axis_tvalid``, once high, stays high with the same
beat until ``m_axis_tready`` takes it.

Registers
---------

The registers are 32-bit words at byte addresses 0x000 to 0x024 of the 12-bit
APB address space. Fields not listed read as zero and are ignored on write.

.. list-table::
   :header-rows: 1
   :widths: 8 14 10 48 12

   * - address
     - name
     - access
     - fields
     - reset
   * - 0x000
     - ID
     - RO
     - [31:16] 0x454D, [15:8] version 0x01, [7:0] LANES
     - 0x454D01 and LANES (0x454D0108 with 8 lanes)
   * - 0x004
     - CTRL
     - WO
     - [2:0] CMD: 0 none, 1 START EXTRACT, 2 START UNMIX, 3 STOP, 4 LOAD.
       Codes 5 to 7 end with PSLVERR and do nothing. Reads as zero.
     - 0
   * - 0x008
     - CONFIG
     - RW
     - [4:0] P, [31:16] TRAIN_COUNT
     - 0
   * - 0x00C
     - SEED
     - RW
     - [31:0] LFSR seed
     - 0
   * - 0x010
     - STATUS
     - RO, W1C
     - [0] BUSY, [1] MODEL_VALID, [2] READY, [7:4] ERR_CODE (RO);
       [8] DONE, [9] REFUSED, [10] RANK_ERR, [11] FRAME_ERR,
       [12] CORE_RESET (W1C)
     - 0x1 (see `Resets`_)
   * - 0x014
     - IRQ_ENABLE
     - RW
     - [4:0] one enable per STATUS flag, bit n for STATUS bit 8+n
     - 0
   * - 0x018
     - IRQ_PENDING
     - RO, W1C
     - [4:0] STATUS[12:8] AND IRQ_ENABLE. Writing one clears the STATUS flag.
     - 0
   * - 0x01C
     - FRAME_COUNT
     - RO
     - [7:0] pixels discarded for framing since the core reset, modulo 256
     - 0
   * - 0x020
     - WIN_ADDR
     - RW
     - [8:0] WORD, [20:16] SEL, [31] AUTOINC
     - 0
   * - 0x024
     - WIN_DATA
     - RW
     - [31:0] the window word, read and written through the core
     -

STATUS fields:

.. list-table::
   :header-rows: 1
   :widths: 16 84

   * - field
     - meaning
   * - BUSY
     - A START is in flight or the core is running. After an APB reset it
       is also 1 until the core's running state has crossed (see
       `Resets`_). When a run ends, BUSY stays 1 for two more ``apb_pclk``
       cycles after the running state has crossed. It falls at the edge
       that sets DONE with the run's RANK_ERR and ERR_CODE, by which time
       any FRAME_ERR of the run is set too, so a read that shows BUSY 0
       also shows how the run ended.
   * - MODEL_VALID
     - The memories hold a model that UNMIX may use. Set when an extraction
       has formed its model and by LOAD. Cleared by START EXTRACT, by a
       window write to a bank or to the Gram memory, and by a core reset.
   * - READY
     - The core is out of reset and its release has crossed to the APB side.
       Accesses that need the core are served only while READY is 1.
   * - ERR_CODE
     - Reason of the last refused START or error: 0 none, 1 START while
       busy, 2 P outside 1 to 16, 3 TRAIN_COUNT zero, 4 seed zero (the LFSR
       lock-up state), 5 UNMIX without a valid model, 6 rank error, 7
       framing error in a training pass. An accepted START sets it to 0. When
       a START and the end of a run with an error fall in the same
       ``apb_pclk`` cycle, ERR_CODE shows the START's outcome.
   * - DONE
     - Set when a run ends, whatever ended it, and when a START that passed
       its checks with READY 1 ends with PSLVERR because the core was reset
       while it waited. The settling of BUSY after an APB reset does not set
       it.
   * - REFUSED
     - Set when a START is refused. ERR_CODE gives the reason.
   * - RANK_ERR
     - Set when an extraction ends with a rank error: a pass with no
       candidate, or a candidate whose residual is zero or tiny (a pixel
       found twice).
   * - FRAME_ERR
     - Set whenever FRAME_COUNT counts a discarded pixel. The return of
       FRAME_COUNT to zero at a core reset does not set it.
   * - CORE_RESET
     - Set when READY falls, that is when a core reset is seen.

``apb_irq`` is high while any STATUS flag is set with its IRQ_ENABLE bit. It
follows the flags and enables one ``apb_pclk`` cycle later. A write takes
effect at its setup edge, so ``apb_irq`` shows it from the edge that completes
the write. A flag that is set in the same cycle as a write that clears it
stays set.

START checks, in this order: BUSY (code 1), P in 1 to 16 (code 2), and for
EXTRACT TRAIN_COUNT not zero (code 3) and SEED not zero (code 4), for UNMIX
MODEL_VALID (code 5). A refused START ends with PSLVERR, sets REFUSED and
ERR_CODE and changes nothing else. TRAIN_COUNT and SEED are not checked for
UNMIX.

Window
~~~~~~

WIN_DATA reaches the word WORD of the memory chosen by SEL. A write of
WIN_DATA writes the word and a read reads it, both through the core, with
wait states (PREADY low) until the request and its answer have crossed
between the clocks. When AUTOINC is set, WORD is incremented after every
WIN_DATA access that ends without PSLVERR, and wraps from 511 to 0.

.. list-table::
   :header-rows: 1
   :widths: 10 22 12 56

   * - SEL
     - memory
     - WORD
     - data
   * - 0 to LANES-1
     - bank SEL (``u_bank``)
     - 0 to 255
     - [15:0] entry. Reads give zero in [31:16]; writes ignore it.
   * - 16
     - pixel buffer
     - 0 to 255
     - [31:0]
   * - 17, 18
     - endmembers 0, 1
     - 0 to 511
     - [31:0]
   * - 19, 20
     - basis 0, bits [31:0] and [63:32]
     - 0 to 511
     - [31:0]; a write changes only that half
   * - 21, 22
     - basis 1, bits [31:0] and [63:32]
     - 0 to 511
     - [31:0]; a write changes only that half
   * - 23
     - Gram memory
     - 0 to 511
     - [31:0]

Word layouts are those of the memory layouts in the engine specification
(section Memory layouts). A host that has written a whole model (banks,
Gram memory with W and the row shifts) gives LOAD to mark it valid. Any SEL
not listed, or a WORD beyond the memory, makes the WIN_DATA access end with
PSLVERR without reaching the core.

An access that reaches the core has between 8 and 11 wait states at the
nominal clock periods. The number is not fixed, because the clocks are
asynchronous and each synchronizer can take one cycle more. The control units' bench (``tests/ctrl/run.sh``) measured 8 in its run
``window``, whose synchronizers never go metastable, and 8 to 10 in its run
``window_meta``, whose synchronizers take a changing input one edge late at
random. CTRL writes of START, STOP (while busy) and LOAD reach the core
in the same way and complete only when the core has taken the command.

Access outcomes
---------------

APB transfers are served one at a time, in order, and at most one request is
in flight to the core. A register access without the core has no wait state.
An unaligned address (``apb_paddr[1:0]`` not zero) or an address above 0x024
ends with PSLVERR, reads zero and has no effect. A write to ID or to
FRAME_COUNT ends with PSLVERR.

.. list-table::
   :header-rows: 1
   :widths: 28 24 24 24

   * - access
     - idle, READY 1
     - BUSY 1, READY 1
     - READY 0
   * - read of any register but WIN_DATA
     - value
     - value
     - value
   * - write of CONFIG, SEED, WIN_ADDR
     - written
     - PSLVERR, no effect
     - written if idle, else PSLVERR
   * - write of STATUS, IRQ_PENDING (W1C), IRQ_ENABLE
     - written
     - written
     - written
   * - WIN_DATA read or write
     - through the core
     - PSLVERR, no effect
     - PSLVERR, no effect
   * - START
     - checked, then through the core
     - refused (code 1)
     - checked; if not refused, PSLVERR and no flag
   * - STOP
     - no effect
     - through the core
     - no effect if idle, else PSLVERR
   * - LOAD
     - through the core, sets MODEL_VALID
     - PSLVERR, no effect
     - PSLVERR, no effect

A STOP given twice, or given while the run is already ending, has no further
effect. A STOP that reaches the core after the run has ended on its own does
nothing and ends without error. The order between a STOP and a run's own
end is therefore free, and DONE is set once either way.

A transfer in progress when the APB reset asserts is abandoned. A transfer
whose setup phase started during the APB reset ends with PSLVERR after it.

Clocks
------

``clk`` runs at 118 MHz (8.47 ns). The rules of this specification hold for
``apb_pclk`` at 40 MHz or slower, at any phase to ``clk``.

Resets
------

The two resets are independent. Each is synchronized into its own domain
(asserted at once, released through two flops) and into the other domain,
and each clears both ends of every handshake between the domains, so no
request is ever replayed. Both clocks must run throughout each reset.
``apb_pclk`` may stop between transfers outside the resets. While it is
stopped, STATUS and ``apb_irq`` do not follow the core, and they catch up once
it runs again. FRAME_ERR is then set only if FRAME_COUNT has changed, so it
stays clear when a multiple of 256 pixels was discarded meanwhile.

.. list-table::
   :header-rows: 1
   :widths: 18 20 62

   * - reset
     - minimum low time
     - why
   * - ``rst_n``
     - the longer of 100 ns and 4 ``apb_pclk`` periods
     - The APB side sees the core reset through two flops, in at most 3
       ``apb_pclk`` periods, and clears its request in the next. The core's
       request synchronizer stays in reset until then.
   * - ``apb_presetn``
     - 50 ns
     - The core sees the APB reset through two flops and clears its end of
       the handshake within 4 ``clk`` periods (34 ns), before the APB side
       leaves reset and samples the core again.
   * - both
     - as for ``rst_n``
     - the longer of the two, with the same first accesses as below

A core reset alone aborts the run at once. ``s_axis_tready`` and
``m_axis_tvalid`` go low, every pixel in the engine and every vector not yet
taken is lost, and MODEL_VALID is cleared. The APB side keeps its registers.
It shows READY 0 within 3 ``apb_pclk`` periods, then sets CORE_RESET, and
DONE if it was busy. An access that was waiting for the core ends with
PSLVERR, unless the core had answered it before the reset. A window write
or a command ended that way may or may not have taken effect, but after the
reset the engine is idle and MODEL_VALID is clear. After ``rst_n`` rises the
core leaves reset at the second rising edge of ``clk``. An access that needs
the core ends with PSLVERR if its setup phase is sampled at one of the next
two rising edges of ``apb_pclk``, and is served from the sixth on, when
READY reads 1. Register accesses are served throughout.

An APB reset alone returns every register to its reset value and leaves a
running engine alone: the core uses only its own copy of the configuration.
A request that the core had not yet acted on is dropped. A command in flight
at the reset may or may not have taken effect, which BUSY and MODEL_VALID
show once READY is 1. Counting the rising edges of ``apb_pclk`` at which
``apb_presetn`` is sampled high, the first setup phase may be sampled at the
third. A read set up at the third or fourth edge shows BUSY 1 whatever the
core is doing, because the core's running state has not yet crossed, and
configuration and window writes there end with PSLVERR. An access that needs
the core and is set up at the third or fourth edge ends with PSLVERR because
READY is still 0. From the fifth edge on BUSY shows the core, and an access
that needs the core is served if the core is out of reset. A run that ends
after an APB reset sets DONE as usual. An error that the core met before the
reset is not flagged after it and sets no ERR_CODE. When that error ended the
run (a rank error or a framing error in a training pass), the run's end then
sets DONE alone, with MODEL_VALID clear.

These edge counts assume that ``apb_presetn`` changes just after a rising
edge of ``apb_pclk``. Released at any other time, it can be sampled one edge
later, and every count above moves by one.

With both resets the engine starts idle with every register at its reset
value. The first register access is allowed as for the APB reset, and the
first access that needs the core as for the core reset, whichever is later.

Clock-domain crossings
~~~~~~~~~~~~~~~~~~~~~~

Every signal between the domains is one of these.

.. list-table::
   :header-rows: 1
   :widths: 30 18 52

   * - signal
     - scheme
     - rule
   * - request toggle, APB to core
     - two-flop synchronizer
     - The core copies the request and its data, waits 3 ``clk`` cycles for
       the APB reset's synchronizer latency, and drops the copy if an APB
       reset shows in that time.
   * - command, CONFIG, SEED, WIN_ADDR, write data
     - held
     - Stable from one ``apb_pclk`` cycle before the request toggles until
       the answer has returned. CONFIG and SEED are held while BUSY.
   * - answer toggle, core to APB
     - two-flop synchronizer
     - The core changes MODEL_VALID and the running state at least one
       ``clk`` cycle before it answers, so the APB side never sees an
       answer before its effect.
   * - read data, core to APB
     - held
     - Stable from one ``clk`` cycle before the answer toggles until the
       next request.
   * - running, MODEL_VALID, rank error, training framing error
     - two-flop synchronizer each
     - levels
   * - FRAME_COUNT
     - two-flop synchronizer each bit
     - Gray-coded in the core. The count can change once a ``clk`` cycle,
       more than once between two ``apb_pclk`` edges, so a read while bad
       pixels follow each other closely can be off. It is exact once the
       count has been stable for three ``apb_pclk`` edges.
   * - each reset into the other domain
     - two-flop synchronizer
     - see `Resets`_

Test modes
----------

``test_mode`` is 0 in functional use and 1 in ``shift`` and ``capture``. It
is changed only with the clocks stopped. In the test modes both resets come
from ``rst_n`` through the reset bypass, ``apb_presetn`` and ``apb_pclk`` are
not used, and the APB registers run on ``scan_clk0``. ``rst_n`` is held high
in ``shift`` and ``capture``, and the test procedure changes it only with the
clocks stopped.

The core flops are split into four scan groups. In a test mode, while
``rst_n`` is high, group g gets one pulse (the high phase of ``clk``) every
four ``clk`` periods, one period after group g-1, so the groups pulse in the
order 0, 1, 2, 3, 0, and so on. With ``clk`` at 8.47 ns each group clock runs
at 29.5 MHz. While ``rst_n`` is low in a test mode the phase counter holds
group 0 open. After ``rst_n`` rises the first rising edge of ``clk`` pulses
group 0, the second group 1, and so on. When ``test_mode`` is 0 every group
runs on every ``clk`` edge.

``scan_phase`` comes from a flop on group 0's clock that toggles at every
group 0 pulse. It is 0 after reset, so it rises at the first group 0 pulse
after ``rst_n`` rises, and every edge of ``scan_phase`` marks a group 0 pulse.
It is held at 0 while ``test_mode`` is 0.

``scan_en`` is registered by a flop on ``scan_clk3``, and that flop drives
every scan enable and clock-gate test enable. A change of ``scan_en`` takes
effect from the group 0 pulse after the next group 3 pulse. The flop is held
at 0 while ``test_mode`` is 0.

There are 16 chains. ``scan_in[c]`` is timed against the group of chain c's
first flop and ``scan_out[c]`` against that of its last flop, as the chain
definition gives them. Chain c lies mostly in group c/4, and it may start in
the group above or end in the group below. ``scan_in[c]`` is sampled at the
pulse of its group, and ``scan_out[c]`` changes after the pulse of its own.
The chain lengths and the order of their flops are given with the
scan-inserted netlist. In functional mode ``scan_out`` is held at 0.
