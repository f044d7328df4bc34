Lanus-EQ interface specification
================================

This is what an integrator and a testbench see of Lanus-EQ at its pins.
The arithmetic and the timing in slots are in the block specification (``specification.rst``), whose terms
are used here.

Ports
-----

.. list-table::
   :header-rows: 1

   * - port
     - width
     - direction
     - clock
     - meaning
   * - ``core_clk``
     - 1
     - in
     -
     - core clock, 76.8 MHz
   * - ``core_rst_n``
     - 1
     - in
     - async
     - core reset, active low
   * - ``smp_valid``
     - 1
     - in
     - ``core_clk``
     - one chip on ``smp_data``
   * - ``smp_frame``
     - 1
     - in
     - ``core_clk``
     - with ``smp_valid``, the chip is the first of a radio frame
   * - ``smp_data``
     - 64
     - in
     - ``core_clk``
     - antenna 1 in bits 63:32, antenna 0 in 31:0, each {odd Q, odd I, even Q, even I}
   * - ``sym_valid``
     - 1
     - out
     - ``core_clk``
     - a symbol word is offered
   * - ``sym_ready``
     - 1
     - in
     - ``core_clk``
     - the sink takes the word at this edge
   * - ``sym_data``
     - 32
     - out
     - ``core_clk``
     - {I, Q} of one symbol, 16 bits each
   * - ``sym_last``
     - 1
     - out
     - ``core_clk``
     - last word of a half-slot
   * - ``sym_half_slot``
     - 5
     - out
     - ``core_clk``
     - half-slot number in the frame, 0 to 29
   * - ``port_clk``
     - 1
     - in
     -
     - register port clock, 20 MHz
   * - ``port_rst_n``
     - 1
     - in
     - async
     - register port reset, active low
   * - ``reg_req``
     - 1
     - in
     - ``port_clk``
     - request of the four-phase handshake
   * - ``reg_ack``
     - 1
     - out
     - ``port_clk``
     - acknowledge
   * - ``reg_write``
     - 1
     - in
     - ``port_clk``
     - 1 for a write
   * - ``reg_addr``
     - 8
     - in
     - ``port_clk``
     - word address
   * - ``reg_wdata``
     - 32
     - in
     - ``port_clk``
     - write data
   * - ``reg_rdata``
     - 32
     - out
     - ``port_clk``
     - read data, valid while ``reg_ack`` is high
   * - ``scan_en``
     - 1
     - in
     -
     - scan shift enable, 0 in functional use
   * - ``scan_mode``
     - 1
     - in
     -
     - test mode, bypasses the reset synchronizers, 0 in functional use
   * - ``scan_in``
     - 9
     - in
     -
     - chain inputs, chains 0 to 7 in ``core_clk``, chain 8 in ``port_clk``
   * - ``scan_out``
     - 9
     - out
     -
     - chain outputs

Every input of an interface is caught by a flop beside its pin, and every output comes from a flop, except
``sym_ready``, which enables the output flops of the link directly.

Samples
-------

The front end offers one chip a chip period.
There is no flow control, so a chip that the block cannot take is lost.
A chip is accepted when ``smp_valid`` is high and at least 20 core cycles have passed since the previous
accepted chip.
A chip that comes earlier is dropped and sets ``FLAGS.CHIP_EARLY``.
The gap between two chips may be longer than 20 cycles, and the block then simply has slots without a chip.

Symbol link
-----------

``sym_valid``, ``sym_data``, ``sym_last`` and ``sym_half_slot`` are one word.
A word is taken at a rising edge of ``core_clk`` at which ``sym_valid`` and ``sym_ready`` are both high.
Once ``sym_valid`` is high it stays high, with the word unchanged, until the word is taken, and only a core
reset ends it otherwise.
``sym_ready`` may depend on ``sym_valid`` and may change in any cycle.
Half-slots leave in time order, each code-major, 1,280 words with ``sym_last`` on the last.
A half-slot that was discarded because of backpressure or cut by a frame restart never appears, so a sink
counts half-slots by ``sym_half_slot`` and not by ``sym_last`` pulses.

Register port
-------------

The port is a four-phase handshake in ``port_clk``.
The host drives ``reg_write``, ``reg_addr`` and ``reg_wdata`` and raises ``reg_req``, holds them until
``reg_ack`` is high, then lowers ``reg_req``, and raises it again only after ``reg_ack`` has fallen.
The block raises ``reg_ack`` once the access has been done in the core, with the read data on ``reg_rdata``,
and lowers it after ``reg_req`` has fallen.
``reg_rdata`` is 0 for a write, and keeps its value after ``reg_ack`` falls until the next access ends.
A transfer takes about eight ``port_clk`` cycles, so two accesses are always more than 20 core cycles apart.

Register map
^^^^^^^^^^^^

Addresses are word addresses.
Bits not listed read as 0 and ignore writes.
An address not listed reads as 0 and ignores writes.

.. list-table::
   :header-rows: 1

   * - address
     - name
     - access
     - reset
     - content
   * - 0x00
     - ``CTRL``
     - RW
     - 0
     - bit 0 ``ADAPT`` adaptation on; bit 1 ``APPLY`` write 1 to commit the staging taps and ``D``, reads 0;
       bit 2 ``ARM`` write 1 to arm the shadows, reads 1 while armed
   * - 0x01
     - ``FLAGS``
     - R, write 1 to clear
     - 0
     - bit 0 ``TAP_REJECTED``, bit 1 ``APPLY_REJECTED``, bit 2 ``SHADOW_REJECTED``, bit 3 ``SYM_OVERRUN``,
       bit 4 ``CHIP_EARLY``, all sticky
   * - 0x02
     - ``STATUS``
     - R
     - 0
     - bit 0 ``SCRAMBLER_BUSY``, bit 1 ``FRAME_RUNNING`` (frame chip 0 has left the equalizer since the core
       reset)
   * - 0x03
     - ``DELAY``
     - RW
     - 0
     - bits 4:0 decision delay ``D``; a write goes to the staging bank and is limited to ``TAPS/2 - 1``, a read
       returns the live value
   * - 0x04
     - ``STEP``
     - RW
     - 0
     - bits 15:0 step size, unsigned
   * - 0x05
     - ``REGULARIZER``
     - RW
     - 0
     - bits 23:0, unsigned
   * - 0x06
     - ``CODE_MASK``
     - RW
     - 0
     - bit ``k`` makes HS-PDSCH code ``k`` active (bit 0 is stored and ignored); a write goes to the shadow, a
       read returns the live value
   * - 0x07
     - ``MODULATION``
     - RW
     - 0
     - bits ``2k+1:2k`` modulation of code ``k``: 0 QPSK, 1 16QAM, 2 or 3 64QAM; shadow and live as
       ``CODE_MASK``
   * - 0x08
     - ``SCRAMBLING_CODE``
     - RW
     - 0
     - bits 12:0 scrambling code number; a write starts the start-state computation
   * - 0x09
     - ``PILOT``
     - RW
     - 0
     - bits 15:0 CPICH amplitude per part, signed, in symbol units
   * - 0x0A
     - ``SLICER_SCALE``
     - RW
     - 0
     - bits 11:0 grid unit ``A``, unsigned, in symbol units
   * - 0x0B
     - ``CHIP_COUNT``
     - R
     - 0
     - chips accepted since the core reset
   * - 0x0C
     - ``LAST_COMMIT``
     - R
     - 0
     - index of the first chip equalized with the last committed taps
   * - 0x0D
     - ``COMMIT_COUNT``
     - R
     - 0
     - bits 15:0 commits since the core reset, wrapping
   * - 0x40 + 32a + k
     - ``TAP``
     - RW
     - 0
     - tap ``k`` of antenna ``a``, {Q in 31:16, I in 15:0}, s1.14; a write goes to the staging bank, a read
       returns the live tap; ``k`` from ``TAPS`` to 31 reads 0 and ignores writes, with no flag, whatever
       ``ADAPT`` is

Host sequences
^^^^^^^^^^^^^^

A tap reload: clear ``ADAPT``, write the taps and ``DELAY``, write ``APPLY``, then set ``ADAPT`` again.
The apply commits the whole staging bank at the start of the next slot, so the FIR never runs on a partly
loaded set, and the commit always comes before the next access.

A change of codes or modulations: write ``CODE_MASK`` and ``MODULATION`` (in either order), then write
``ARM``.
Both become live together at the next subframe boundary, for the symbol that starts there.

A change of cell: write ``SCRAMBLING_CODE`` and wait for ``SCRAMBLER_BUSY`` to fall (at most 8,200 cycles).
The new code is used from the next frame start after that.

Where requests meet
^^^^^^^^^^^^^^^^^^^

.. list-table::
   :header-rows: 1

   * - case
     - outcome
   * - tap or ``DELAY`` write while ``ADAPT`` is 1
     - no effect; ``TAP_REJECTED`` is set
   * - ``APPLY`` while ``ADAPT`` is 1, or written together with ``ADAPT`` = 1
     - no commit; ``APPLY_REJECTED`` is set; the ``ADAPT`` bit is written as given
   * - host write against an updater commit
     - cannot meet: host tap writes need adaptation off, and clearing ``ADAPT`` drops any update that is not
       committed yet and copies the live bank into the staging bank
   * - taps written with adaptation off and never applied, then ``ADAPT`` set
     - they are lost: the updater rewrites every staging tap from the live bank before each commit
   * - tap write between ``APPLY`` and its commit
     - cannot happen: the commit follows within 20 cycles and the next access comes later
   * - ``CODE_MASK`` or ``MODULATION`` write while armed
     - no effect; ``SHADOW_REJECTED`` is set
   * - ``ARM`` written while armed
     - no change
   * - subframe boundary while armed
     - both shadows become live together for the symbol that starts there, and ``ARM`` clears
   * - ``ARM`` written while no frame is running (``FRAME_RUNNING`` = 0)
     - both shadows become live at once, and ``ARM`` stays clear
   * - an access in the cycle of a subframe boundary
     - the boundary acts on the state before the access, so a shadow write while armed is rejected and an
       ``ARM`` write then arms for the next boundary
   * - ``SCRAMBLING_CODE`` written while busy
     - the computation restarts with the new number; the old one is never used
   * - frame start while busy
     - the old start state is used for that frame
   * - ``SCRAMBLING_CODE`` written after busy has fallen, before a frame start has copied the result
     - the result is discarded; a frame start during the new computation keeps the start state from before
       the first write
   * - a flag set in the cycle in which the host clears it
     - the flag stays set
   * - no free bank when the word of code 0 of a half-slot's first symbol is written
     - the half-slot is discarded whole; ``SYM_OVERRUN`` is set
   * - a frame restart in mid half-slot
     - the partial half-slot is dropped, with no flag
   * - ``smp_frame`` with a chip that is dropped
     - the marker is lost with the chip

Resets
------

``core_rst_n`` and ``port_rst_n`` are synchronized in their own domain, assertion and release alike, by a
two-stage reset synchronizer, so that every flop sees a reset in step with its clock.
A reset takes effect at the third rising edge of its clock after the pin falls.
Here and below, the edges of a reset are counted from the first rising edge of its clock that samples the
pin at its new level, as the block's Liberty view times it, and a pin that changes inside a synchronizer's
setup and hold window can be taken one edge later.
The output flops (``sym_*``, ``reg_ack``, ``reg_rdata``) clear at that edge, together, so an output never
changes between edges.
The block works normally up to that edge: a chip at the first or second rising edge of ``core_clk`` after
``core_rst_n`` falls is taken and then lost in the reset, and a symbol word offered at the first, second or third edge is taken as
usual if ``sym_ready`` is high.
``port_rst_n`` must be held low for at least 4 cycles of ``port_clk``.
``core_rst_n`` must be held low for at least 4 cycles of ``port_clk``, with both clocks running, because the
port side settles a pending request before the core leaves reset.
These lengths cover both synchronizer stages and the output flops' own edge.

.. list-table::
   :header-rows: 1

   * - reset
     - clears
     - keeps
   * - ``core_rst_n``
     - everything in ``core_clk``: the register map (to its reset values), taps, ``D``, flags, chip count,
       frame timing, scrambler, updater, both symbol banks and the link, and the port side's copy of the
       core's acknowledge
     - the port side's request, ``reg_ack`` and ``reg_rdata``
   * - ``port_rst_n``
     - the register port's side of the handshake, ``reg_ack`` and ``reg_rdata``
     - every register of the map

A core reset alone in mid-traffic ends the link: ``sym_valid`` falls at the third ``core_clk`` edge after
``core_rst_n`` falls, the half-slot in transfer is cut, and no word of it is sent again.
Chips are not accepted from that edge until the core has left reset.
A chip whose ``smp_valid`` is high at the first or second rising edge of ``core_clk`` after ``core_rst_n``
rises is dropped, with no flag, and one at the third edge is accepted as chip 0.

A register request waits while the core is in reset and is carried out after the core leaves reset.
``reg_ack`` can still rise up to the second rising edge of ``port_clk`` after ``core_rst_n`` falls, for an access
that the core carried out before the reset.
That access is complete, and the reset clears what it wrote.
A request whose ``reg_ack`` has not risen by then is carried out after the reset, once more if the core had
already carried it out.

A port reset alone in mid-transfer ends the handshake on the port side, and ``reg_ack`` and ``reg_rdata``
clear at the third ``port_clk`` edge after ``port_rst_n`` falls.
Up to that edge an access can still complete, so ``reg_ack`` can rise for one or two cycles before it clears.
The held address and data have no reset, so a write caught by a port reset is either done with its own data
or not done at all.
The read data of a read caught by it is lost.
After the port reset, a request that is still high is taken as a new one once the core has lowered its side
of the handshake.
A request raised in the first ``port_clk`` cycle after ``port_rst_n`` rises is taken, at the third edge.

Both resets together clear both sides, and the block starts as after power-up.

Test mode
---------

In scan shift (``scan_en`` = 1, ``scan_mode`` = 1) the flops form nine chains, eight in ``core_clk`` and one in
``port_clk``, from ``scan_in`` to ``scan_out``.
``scan_mode`` bypasses the three reset synchronizers, so the reset pins act directly.
``scan_en`` and ``scan_mode`` are static in each test mode and have no timing of their own: the tester changes
them only while both clocks are stopped.
With ``scan_mode`` high and ``scan_en`` low the block works as in functional use, except that a chip at the
first rising edge of ``core_clk`` after ``core_rst_n`` rises is accepted, and a request at the first rising
edge of ``port_clk`` after ``port_rst_n`` rises is taken.
A reset pin then also acts at once as it falls: the flops with an asynchronous reset clear between edges, and
the output flops at the next edge, so the tester changes the reset pins only with the clocks stopped.
The SRAMs are not in the chains.
