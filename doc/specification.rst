Lanus-EQ specification
======================

Lanus-EQ is the chip equalizer and multicode despreader of an HSDPA test receiver.
It takes T/2-spaced samples of two receive antennas from the front end's decimator, equalizes them with a
16-tap-per-antenna FIR whose taps the host loads from its LMMSE solution, despreads the 16 SF16 codes,
slices the active HS-PDSCH codes and the CPICH, and refines every tap with a normalized LMS update driven by
the respread decision errors.
Symbols leave code-major, one half-slot at a time, towards the HS-DSCH demapper.
The block is built on sky130hd and runs from one core clock of 76.8 MHz (20 cycles per chip) and a 20 MHz
register-port clock.

The linear equalizer with LMS tracking follows Maurer, *Sequential Decoding of Trellis Codes through ISI
Channels* (1996), section 2.2 (Equalization) and section 3.4 (The Decoding Scheme).
The scrambling code is the downlink scrambling code of 3GPP TS 25.213, *Spreading and modulation (FDD)*,
section 5.2.2, and the channelization codes are the OVSF codes of section 5.2.1 of the same document.

Ports, registers, resets and every case in which two requests meet are specified in the interface
specification (``interface.rst``).
Floorplan, clocks and power are in the physical specification (``physical.rst``).

Rates and sizes
---------------

.. list-table::
   :header-rows: 1

   * - quantity
     - value
   * - core clock ``core_clk``
     - 76.8 MHz, 13.0208 ns
   * - chip slot
     - 20 core cycles
   * - SF16 symbol
     - 16 chips, 320 cycles
   * - CPICH symbol (SF256)
     - 256 chips, 16 SF16 symbols
   * - half-slot
     - 1,280 chips, 80 SF16 symbols
   * - radio frame
     - 38,400 chips, 30 half-slots
   * - register port clock ``port_clk``
     - 20 MHz, asynchronous to the core clock

The parameter ``TAPS`` (taps per antenna) sets the size.
It may be 16 to 32 in steps of 4, and it is 16 in this design.
The first synthesis at 24 taps gave about 67,000 cells and 20 taps about 62,000, and 16 taps gives about
55,000, so 16 taps come nearest the planned 35,000 placed cells (``runs/``, first synthesis).
Derived sizes are ``PAIRS = TAPS/2`` (chip words per antenna in the FIR window), ``DMAX = PAIRS - 1``
(largest decision delay) and ``MULTS = TAPS/4`` (complex multipliers).
Per chip the FIR needs ``2*TAPS`` complex products and the updater ``2*TAPS`` on average, so the pool is
``4*TAPS / (20*MULTS)`` = 80% busy at every size.

Number formats
--------------

Every value is two's complement unless it is called unsigned.
``sat_N(v)`` limits ``v`` to the range of an N-bit signed number.
``v >> s`` is an arithmetic shift, which rounds towards minus infinity, so ``(v + 2^(s-1)) >> s`` rounds half
up.
A complex value has an I part and a Q part of the same width, and the product of two complex values is exact.

.. list-table::
   :header-rows: 1

   * - value
     - width
     - scale
   * - sample (I or Q)
     - 8
     - integer
   * - tap (I or Q)
     - 16
     - 2^-14 (s1.14)
   * - FIR sum
     - 31
     - 2^-14
   * - equalized chip ``y``
     - 12
     - 2^-4
   * - descrambled chip ``z``
     - 13
     - as ``y``, times 2
   * - FHT output ``h``
     - 17
     - as ``z``
   * - symbol ``s``
     - 16
     - ``h / 2``
   * - CPICH sum ``C``
     - 21
     - as ``h``
   * - symbol error ``e``
     - 16
     - as ``s``
   * - respread sum ``u``
     - 20
     - as ``e``
   * - scrambled error ``v``
     - 22
     - as ``e``
   * - chip error ``epsilon``
     - 12
     - ``v / 32``
   * - gradient ``g``
     - 25
     - exact (no input exceeds about 7.8e6, so the top bit is never used)
   * - input power ``Pw``
     - 22, unsigned
     - exact
   * - normalized step ``nu``
     - 16, unsigned
     - 2^-16 of ``STEP / (REGULARIZER + Pw)``

Data flow
---------

Chip slots and input
^^^^^^^^^^^^^^^^^^^^

A free-running counter divides core time into slots of 20 cycles.
Phase 0 of slot 0 is the cycle that ends at the third rising edge of ``core_clk`` after ``core_rst_n`` rises (the
first with ``scan_mode`` high), the first edge at which a chip is accepted.
The counter never stops.
Every unit that has a schedule runs it on the slot phase, so all timing in this specification is counted in
slots and holds whether or not chips arrive in every slot.

A chip is accepted when ``smp_valid`` is high and at least 20 cycles have passed since the previous accepted
chip (the first chip after a core reset is always accepted).
A chip that comes earlier is dropped and sets the sticky flag ``CHIP_EARLY``.
Accepted chips are numbered ``n = 0, 1, 2, ...`` from the core reset (the chip count).
Each antenna's half of ``smp_data`` holds one chip as {odd Q, odd I, even Q, even I}, 8 bits each, which is
also the chip buffer word.
The even sample of chip ``c`` is sample ``2c`` and the odd sample is ``2c + 1``.

An accepted chip is equalized in the slot after the one in which its pin flop caught it, its FIR slot.
With chips 20 cycles apart every slot is a FIR slot.
A gap of ``G`` slots between two chips at the input leaves ``G`` slots without a FIR computation.

Equalizer FIR
^^^^^^^^^^^^^

The FIR slot of chip ``n`` computes the equalized chip for the window that ends at chip
``o = n - (DMAX - D)``, where ``D`` is the live decision delay.
With ``x_a(k)`` the complex sample ``k`` of antenna ``a`` and ``w_a[k]`` the live tap ``k`` of antenna ``a``::

    acc = sum over a = 0, 1 and j = 0 .. PAIRS-1 of
          w_a[2j] * x_a(2(o-j) + 1)  +  w_a[2j+1] * x_a(2(o-j))

    y = min(max((acc + 2^9) >> 10, -2047), 2047)

The saturation is symmetric, so that ``z``, ``h`` and ``C`` below never leave their widths.
A sample of a chip with a negative index reads as zero, so after a core reset the buffer's old contents are
never used.
Reading the window ``DMAX - D`` chips back makes the decision delay a read offset.
The equalized chip of chip ``n`` estimates transmitted chip ``n - DMAX`` whatever ``D`` is, so frame timing
does not depend on ``D``, and a new ``D`` committed with its taps in the middle of a frame neither repeats
nor skips a chip.
The newest chip (``o - j = n``, possible only with ``D = DMAX``) comes from the chip register, because the
chip buffer writes that row in the same slot.

Frame timing
^^^^^^^^^^^^

``smp_frame`` marks an accepted chip ``n0`` as the first chip of a radio frame.
The equalized chip of chip ``n0 + DMAX`` is then frame chip ``t = 0``, and every later equalized chip has the
next frame chip index.
The frame chip index wraps from 38,399 to 0 on its own, which restarts the frame as a marker would.
A marker whose chip ``n0 + DMAX`` would not have been frame chip 0 restarts the frame at that chip: the
symbol, the SF256 period and the half-slot in progress are dropped, with no flag.
Nothing after the equalizer runs before the first frame start after a core reset.

Frame symbol ``m`` holds frame chips ``16m`` to ``16m + 15``.
Half-slot ``h = m / 80`` holds symbols ``80h`` to ``80h + 79``, and ``q = m mod 80`` is the symbol's index in
its half-slot.
SF256 period ``p`` holds symbols ``16p`` to ``16p + 15``.
An HS-PDSCH subframe starts at frame chip ``5120 + 7680j`` (``j`` = 0 to 4).

Scrambling code
^^^^^^^^^^^^^^^

The code is the Gold code of TS 25.213 section 5.2.2.
The x register holds ``x(i) .. x(i+17)`` with ``x(i)`` in bit 0, and the y register likewise.
Each step shifts both registers down by one and enters::

    x(i+18) = x(i) xor x(i+7)
    y(i+18) = y(i) xor y(i+5) xor y(i+7) xor y(i+10)

The code chip of frame chip ``t`` is ``c = cI + j*cQ`` with ``cI = 1 - 2*(x0 xor y0)`` and
``cQ = 1 - 2*(x4 xor x6 xor x15 xor y5 xor y6 xor y8 xor y9 xor y10 xor y11 xor y12 xor y13 xor y14 xor y15)``,
read before the step that follows the chip.
At every frame start the y register is loaded with all ones and the x register with the stored start state.
The start state of code number ``N`` is the x register after ``N`` steps from ``x(0) = 1``,
``x(1) .. x(17) = 0``.

Writing ``SCRAMBLING_CODE`` starts the start-state computation.
A separate 18-bit register steps ``N`` times, one step a cycle, while ``STATUS.SCRAMBLER_BUSY`` is high.
The live generator and the stored start state are left alone meanwhile.
The result is copied to the stored start state at the first frame start after the busy flag has fallen, so
the new code is used from a whole frame on.
A write while busy restarts the computation with the new number.
A write also discards a result that no frame start has copied yet.
After a core reset the code number is 0 and the stored start state is that of code 0.

Despreader
^^^^^^^^^^

Each equalized chip of the running frame is descrambled with its code chip::

    z = y * conj(c)        (zI = yI*cI + yQ*cQ,  zQ = yQ*cI - yI*cQ)

A 16-point fast Hadamard transform of the 16 descrambled chips ``z(16m+i)`` of symbol ``m`` gives, in
natural (Sylvester) order::

    h_r = sum over i = 0 .. 15 of (-1)^popcount(r and i) * z(16m + i)

Code ``k`` is the OVSF code C(16, k) of TS 25.213 section 5.2.1, which is Hadamard row ``bitrev4(k)``.
The symbol of code ``k`` is therefore::

    s_k = sat_16((h_bitrev4(k) + 1) >> 1)

Every code is despread, written to the symbol store and sent on the link, active or not.
Code 0 carries the CPICH, whose SF256 code is all ones.
The CPICH sum of SF256 period ``p`` is the sum of ``h_0`` over its 16 symbols (21 bits).

Slicer
^^^^^^

Each symbol is sliced with the code mask, modulations, pilot amplitude and slicer scale that were live when
its first chip reached the despreader.
The mask and modulations become live from their shadows together, at a subframe boundary after ``ARM`` is
written, or at once when ``ARM`` is written while no frame is running.
One grid unit serves every code, so codes of different modulations are sliced correctly only when their
powers stand in the ratio of their grids (2 : 10 : 42 for QPSK, 16QAM and 64QAM).
``A = SLICER_SCALE`` (12 bits, unsigned) is the grid unit.
For each active code ``k`` (``CODE_MASK`` bit ``k`` set, ``k`` = 1 to 15) each of the I and Q parts ``v`` of
``s_k`` is decided to the odd level ``l`` of the code's modulation:

.. list-table::
   :header-rows: 1

   * - modulation
     - levels
     - decision
   * - QPSK (0)
     - 2
     - ``l = 1`` if ``v >= 0``, else ``-1``
   * - 16QAM (1)
     - 4
     - thresholds ``-2A, 0, 2A``
   * - 64QAM (2 or 3)
     - 8
     - thresholds ``-6A, -4A, -2A, 0, 2A, 4A, 6A``

A value equal to a threshold takes the level above it, so with thresholds ``T_1 < T_2 < ...`` the level is
``2*(number of thresholds <= v) - L + 1`` for ``L`` levels.
The decision is ``d = l*A`` and the symbol error is ``e_k = sat_16(d - v)`` for each part.

Code 0 gets the pilot error in the symbol that closes an SF256 period (``m mod 16 = 15``) and zero in the
others::

    cp  = (C + 16) >> 5                 (each part, C is the period's CPICH sum)
    e_0 = sat_16(P - cpI) + j*sat_16(P - cpQ)

where ``P`` is ``PILOT`` (16 bits, signed).
``CODE_MASK`` bit 0 is ignored, and inactive codes have ``e_k = 0``.

Respreader
^^^^^^^^^^

The error vector is turned back into 16 chip errors by the inverse transform (the same Hadamard sum, with
the error of code ``k`` at row ``bitrev4(k)``) and scrambled with the symbol's own code chips::

    u(i) = sum over k = 0 .. 15 of C(16,k)(i) * e_k
    v(i) = u(i) * c(16m + i)     (vI = uI*cI - uQ*cQ,  vQ = uI*cQ + uQ*cI)
    epsilon(i) = sat_12((v(i) + 16) >> 5)

Updater
^^^^^^^

Let ``o_i`` be the FIR window end of chip ``i`` of symbol ``m`` (``o_i = o_15 - 15 + i``).
The gradient of each tap is::

    g_a[2j]   = sum over i = 0 .. 15 of epsilon(i) * conj(x_a(2(o_i - j) + 1))
    g_a[2j+1] = sum over i = 0 .. 15 of epsilon(i) * conj(x_a(2(o_i - j)))

with samples of negative chip indices as zero (25 bits, exact).
The input power over the same chips is::

    Pw = sum over a = 0, 1 and chips c = o_0 - DMAX .. o_15 (c >= 0) of
         |x_a(2c)|^2 + |x_a(2c + 1)|^2

The normalized step and the new taps are::

    den = REGULARIZER + Pw,  or 1 if that is 0
    nu  = min(floor(STEP * 2^16 / den), 65535)
    w'  = sat_16(w + ((nu * g + 2^17) >> 18))      (I and Q parts alike)

where ``w`` is the live tap, ``STEP`` is 16 bits and ``REGULARIZER`` 24 bits, both unsigned.
``nu`` is computed once a symbol by a sequential divider.

Commit rule
^^^^^^^^^^^

Let ``s0`` be the FIR slot of the last chip of symbol ``m``.
The symbol is used for adaptation when adaptation is on at the start of slot ``s0 + 4`` and its 16 chips
were equalized with one value of ``D``.
``STEP`` and ``REGULARIZER`` are read at phase 5 of slot ``s0 + 3`` (phase 6 at ``TAPS`` = 32), when the
division of the normalized step starts.
All ``2*TAPS`` new taps are then committed together at the start of slot ``s0 + 17``, before that slot's FIR
reads, and every later FIR slot uses them.
Turning adaptation off (``ADAPT`` from 1 to 0) drops an update that is not yet committed and copies the
live bank, ``D`` included, into the staging bank.
An updater commit leaves ``D`` as it is.
``COMMIT_COUNT`` counts applies and updater commits, and ``LAST_COMMIT`` is the index of the first chip whose
FIR slot is at or after the commit, which equals ``CHIP_COUNT`` when no chip has come since.
With a chip in every slot, symbol ``m + 2`` is the first symbol equalized entirely with the taps updated from
symbol ``m``.

The loop latency, from the cycle in which the FIR produces the last equalized chip of symbol ``m`` to the
commit, is 17 slots less the FIR's output phase, under the 352 cycles allowed.
The budget behind the 17 slots at ``TAPS`` = 24:

.. list-table::
   :header-rows: 1

   * - step
     - slots
   * - FIR output of the symbol's last chip
     - ``PAIRS + 7`` cycles after the start of slot ``s0``
   * - descrambling, last FHT stage, CPICH sum, slicer, respreader (at most 56 cycles)
     - ``s0 + 1`` to ``s0 + 3``
   * - correlation, 768 products at 72 per slot, and the power
     - ``s0 + 4`` to ``s0 + 15``
   * - normalized update into the staging bank
     - ``s0 + 15`` to ``s0 + 16``
   * - commit
     - start of ``s0 + 17``

The next symbol's errors arrive at the earliest in slot ``s0 + 17``, so one gradient set is in work at a time.

Symbol store and link
^^^^^^^^^^^^^^^^^^^^^

The symbol store holds two half-slot banks of 1,280 words in five 512 x 32 macros.
Word ``a = bank*1280 + k*80 + q`` of symbol ``q`` of code ``k`` is row ``a mod 512`` of macro ``a / 512``, and
holds {``s_k`` I in bits 31:16, ``s_k`` Q in bits 15:0}.
A half-slot takes a free bank when the word of code 0 of its first symbol is written, ``PAIRS + 11`` cycles
after the start of that symbol's slot ``s0``, and is read out after its last, oldest first, while the other
bank fills.
The link sends each half-slot code-major (code 0 symbols 0 to 79, then code 1, and so on), with
``sym_half_slot`` set to ``h`` on every word and ``sym_last`` on the last word.
A bank is free again in the cycle after its last word has been taken, and bank 0 is taken first when
both are free.
A half-slot that finds no free bank then is discarded whole and sets the sticky flag
``SYM_OVERRUN``.
With a sink that is always ready a half-slot leaves in about 1,300 cycles, so the link carries 16 symbols
every 320 cycles on average.

Reset state
^^^^^^^^^^^

After a core reset the taps (live and staging) and ``D`` are zero, adaptation is off, every register of the
map has its reset value, both banks are free, and the scrambler, despreader, updater and symbol store wait for
the first frame start.
``sym_valid``, ``sym_last``, ``sym_half_slot`` and ``reg_ack`` are known from the first edge after the release
of their reset, whatever the link does, and ``reg_rdata`` is zero.
``sym_data`` may be unknown until its first word.
Chip buffer rows written before the reset are never read, because chips of negative index read as zero.

Micro-architecture
------------------

Units
^^^^^

.. list-table::
   :header-rows: 1

   * - unit
     - module
     - work
   * - register port
     - ``lanus_eq_port``
     - req/ack port in ``port_clk``, handshake into the core, register file, shadows and flags
   * - chip buffer
     - ``lanus_eq_chip_buffer``
     - pin flops, chip acceptance, slot counter, chip count, frame marker, circular write, port
       arbitration of both SRAMs
   * - equalizer FIR
     - ``lanus_eq_fir``
     - window reads, products through the pool, sum tree, rounding
   * - multiplier pool
     - ``lanus_eq_mult_pool``
     - ``MULTS`` complex 16 x 8 multipliers shared by FIR and updater, FIR first
   * - tap bank
     - ``lanus_eq_tap_bank``
     - live and staging taps and ``D``, atomic commit, FIR and host read muxes
   * - scrambling code
     - ``lanus_eq_scrambler``
     - live generator, start-state stepping register, stored start state, code chips kept per symbol
   * - despreader
     - ``lanus_eq_despreader``
     - frame timing, descrambling, FHT, CPICH sum, symbol words to the store
   * - slicer
     - ``lanus_eq_slicer``
     - decisions and errors of the active codes, pilot error
   * - respreader
     - ``lanus_eq_respreader``
     - inverse FHT and scrambling of the error vector
   * - updater
     - ``lanus_eq_updater``
     - input power, step division, correlation schedule, tap update into the staging bank
   * - symbol store
     - ``lanus_eq_symbol_store``
     - bank control, write and read pipelines, output link
   * - wrappers
     - ``lanus_eq_sram``, ``lanus_eq_clock_gate``, ``lanus_eq_sync``, ``lanus_eq_reset_sync``
     - kit SRAM with input and output flops, ``sdlclkp`` clock gate, two-flop synchronizer, reset
       synchronizer

``lanus_eq`` is the top and the only level.
Instance names that the floorplan relies on: ``u_chip_buffer/u_ram_ant0`` and ``u_ram_ant1`` (C0, C1),
``u_symbol_store/u_ram0`` to ``u_ram4`` (S0 to S4), each holding its macro as ``u_macro``.

Wrappers
^^^^^^^^

``lanus_eq_sram`` registers every macro input in flops beside the macro and captures every read port's data
in flops.
A request presented in cycle ``c`` gives read data in cycle ``c + 3``, and a write presented in cycle ``c`` is
seen by a read presented in cycle ``c + 1`` or later.
A row is never read on one port in the cycle in which the other port writes it, because the macro then
returns undefined data.

Each macro port is clocked from ``core_clk`` through a clock gate of its own (``u_port0_gate``,
``u_port1_gate``).
The macro registers its inputs at its own rising edge, so a port's gate is enabled by the output of the select
flop that drives its ``csb`` (the registered select), never by that flop's input.
The gate then passes the edge at which the macro registers an access and the whole cycle of the access, whose
falling edge delivers the read data.
A closing flop for each port adds the edge after, at which the macro registers the deselect:

.. list-table::
   :header-rows: 1

   * - port
     - closing flop loads
     - gate enable
   * - 0
     - ``port0_closing`` <= registered select of port 0
     - registered select of port 0, or ``port0_closing``
   * - 1
     - ``port1_closing`` <= registered select of port 1, or a registered port 0 write
     - registered select of port 1, or a registered port 0 write, or ``port1_closing``

A registered port 0 write is a cycle in which the select and write flops of port 0 are both asserted, so port
1's clock also runs at the edges at which port 0 registers a write and at the edge after each of them.
Read data is captured in the cycle after the access, so the latency above holds.
The input flops of a port load only with a request, and each capture flop only after a read of its port.
``read1_fresh`` is high in each cycle in which ``read1_data`` holds a word that was captured at the edge
before.

.. list-table::
   :header-rows: 1

   * - port
     - width
     - direction
   * - ``clk``
     - 1
     - in
   * - ``write_enable``, ``write_address``, ``write_data``
     - 1, 9, 32
     - in (port 0 write)
   * - ``read0_enable``, ``read0_address``, ``read0_data``
     - 1, 9, 32
     - in, in, out (port 0 read, not in a write cycle)
   * - ``read1_enable``, ``read1_address``, ``read1_data``
     - 1, 9, 32
     - in, in, out (port 1 read)
   * - ``read1_fresh``
     - 1
     - out
   * - ``scan_en``
     - 1
     - in (opens every clock gate)

``lanus_eq_sync`` (``clk``, ``rst_n``, ``d``, ``q``) is a two-flop synchronizer whose flops are named
``sync_stage1`` and ``sync_stage2`` and reset to 0.
``lanus_eq_reset_sync`` (``clk``, ``rst_n_in``, ``scan_mode``, ``rst_n_out``) asserts and releases its output
after two flops (``reset_stage1``, ``reset_stage2``), and passes ``rst_n_in`` straight through when
``scan_mode`` is high.
``lanus_eq_clock_gate`` (``clk``, ``enable``, ``test_enable``, ``gated_clk``) is an
``sky130_fd_sc_hd__sdlclkp_4``, with ``scan_en`` on its test enable.

Clock gating
^^^^^^^^^^^^

A bank of flops gets a ``lanus_eq_clock_gate`` where its load enable is true in under half of the cycles of
the workload case.
The gate's enable is the bank's load condition, or, for a bank that loads in every cycle but whose value is
used only after a valid flag, that flag.
There are three exceptions:

* The flops that catch input pins (``smp_*`` in the chip buffer, ``reg_*`` in the register port) are clocked
  in every cycle, so that every input is caught by a flop beside its pin.
* The flops with a synchronous reset (``sym_*``, ``reg_ack`` and ``reg_rdata``) are clocked in every cycle,
  so that a reset takes effect while the link is stalled or no request is in progress.
* Each macro port is gated whatever its duty, with the registered select as its enable (section Wrappers).

The gates change nothing at the ports: every output has the value in every cycle that it would have with
every flop clocked in every cycle, through resets and sink stalls alike.
In scan shift (``scan_en`` = 1) every gate is open and every flop and macro port is clocked.
The physical specification (section Clock gating) gives the gates by unit and their duty, and names the three
banks that stand apart from the rule.

Interfaces between units
^^^^^^^^^^^^^^^^^^^^^^^^

All are in ``core_clk`` and reset by the synchronized core reset.
A pulse lasts one cycle.

Equalizer to despreader:

.. list-table::
   :header-rows: 1

   * - signal
     - width
     - meaning
   * - ``eq_valid``
     - 1
     - pulse, one equalized chip, at most one a slot
   * - ``eq_i``, ``eq_q``
     - 12, 12
     - the chip ``y``
   * - ``eq_frame_start``
     - 1
     - with ``eq_valid``, the chip is frame chip 0 (a marker or the wrap)

Despreader path to updater:

.. list-table::
   :header-rows: 1

   * - signal
     - width
     - meaning
   * - ``symbol_end``
     - 1
     - pulse within 2 cycles after the ``eq_valid`` of a symbol's last chip, for every complete symbol
   * - ``error_valid``
     - 1
     - pulse, one chip error
   * - ``error_index``
     - 4
     - chip ``i`` of the symbol, 0 to 15 in order
   * - ``error_i``, ``error_q``
     - 12, 12
     - ``epsilon(i)``

The 16 chip errors of every complete symbol follow its ``symbol_end``, the last no later than 56 cycles after
the ``eq_valid`` of the symbol's last chip.
The updater records the FIR slot, the window end ``o_15`` and whether ``D`` changed for the chip that
``symbol_end`` closes.

Register port to equalizer loop:

.. list-table::
   :header-rows: 1

   * - signal
     - width
     - meaning
   * - ``adapt_enable``
     - 1
     - level, ``CTRL.ADAPT``
   * - ``apply``
     - 1
     - pulse, an accepted apply, committed at the start of the next slot
   * - ``tap_write``, ``tap_address``, ``tap_data``
     - 1, 6, 32
     - pulse, {antenna, tap}, {Q, I}, an accepted tap write into the staging bank
   * - ``delay_write``, ``delay_data``
     - 1, 5
     - pulse, an accepted write of staged ``D`` (the tap bank limits it to ``DMAX``)
   * - ``step``, ``regularizer``
     - 16, 24
     - levels
   * - ``tap_read_address``
     - 6
     - {antenna, tap} of a host read
   * - ``tap_read_data``, ``delay_live``
     - 32, 5
     - live tap one cycle after its address, live ``D``
   * - ``chip_count``, ``last_commit``, ``commit_count``
     - 32, 32, 16
     - status levels
   * - ``chip_early``
     - 1
     - pulse, a dropped chip

Register port to despreader path:

.. list-table::
   :header-rows: 1

   * - signal
     - width
     - meaning
   * - ``code_mask``, ``modulation``
     - 16, 32
     - live values
   * - ``pilot``, ``slicer_scale``
     - 16, 12
     - levels
   * - ``code_write``, ``code_number``
     - 1, 13
     - pulse, a write of ``SCRAMBLING_CODE``
   * - ``scrambler_busy``, ``frame_running``
     - 1, 1
     - status levels
   * - ``shadow_load``
     - 1
     - pulse with the ``eq_valid`` of frame chip ``5119 + 7680j``, on which armed shadows become live

Despreader to symbol store:

.. list-table::
   :header-rows: 1

   * - signal
     - width
     - meaning
   * - ``symbol_write``
     - 1
     - pulse, one symbol word
   * - ``symbol_code``, ``symbol_index``, ``symbol_half_slot``
     - 4, 7, 5
     - ``k``, ``q``, ``h``
   * - ``symbol_data``
     - 32
     - {I, Q}
   * - ``half_slot_drop``
     - 1
     - pulse, a frame restart drops the half-slot in progress

The symbol store reports a discarded half-slot to the register port by the pulse ``symbol_overrun``.
A symbol's 16 words are written in code order within 320 cycles of its last chip.

Chip schedule
^^^^^^^^^^^^^

Port 1 of each chip buffer serves the FIR's window reads, one word per antenna per cycle for ``PAIRS - 1`` or
``PAIRS`` cycles from phase 0, and the updater in the other cycles.
Port 0 takes the write of the slot's chip (first priority) and the updater's reads.
In the FIR's cycles four multipliers serve the FIR and the others the updater, and the updater has all of
them in the rest of the slot: 72 products a slot at ``TAPS`` = 24.
The updater's schedule is fixed by the slot phase and does not depend on whether the FIR runs, so that the
commit slot does not depend on the input.


RTL freeze
----------

The RTL is frozen at commit ee63102, which gave the symbol store's half-slot numbers their reset after the
four-state reset simulation of the first full pass found ``sym_half_slot`` unknown after reset.
The other misses of that pass are physical (runs/06).
From the freeze on, a change to ``rtl/`` needs a reason from a report, a review finding or a failing test,
named in its commit message and its run record.
