Lanus-EQ verification plan
==========================

The block is verified by one self-checking top-level testbench, ``tb/lanus_eq_tb.sv``, against a bit-exact
reference model, ``model/lanus_eq_model.py``.
Both are written from the block and interface specifications.
The model turns each test case's stimulus into the words that the link must send and the commits that the
register port must report, and the bench drives the stimulus, compares, and checks the interface rules with
assertions.

Test cases
----------

A case is a folder ``tests/cases/NAME/`` of files that ``model/gen_cases.py`` writes and that are committed
with it.
A case written for another size than the design's 16 taps (``--taps N``) is kept in ``tests/cases/tapsN/NAME/``.
The bench reads them with ``$readmemh``, so every file is hexadecimal, one record a line, and its first line
is a ``//`` comment that names the generator.
The bench run ``+case=NAME`` plays the case, and ``+cases=FOLDER`` makes it read the case from ``FOLDER/NAME``
instead.
The bench adds its own steps to the cases named ``core_reset``, ``port_reset``, ``resets_min`` and ``reload``,
so a case that needs one of them is written as ``tests/cases/FOLDER/NAME`` and run with ``+cases``.

``chips.hex`` holds one accepted chip a line, 24 digits:

.. list-table::
   :header-rows: 1

   * - bits
     - field
   * - 95:80
     - gap, the number of slots without a chip before this chip
   * - 79:66
     - zero
   * - 65
     - early: drive this chip 7 cycles after the previous one, so that it is dropped
   * - 64
     - ``smp_frame``
   * - 63:0
     - ``smp_data``

The bench drives chip ``N`` exactly ``20*(gap + 1)`` cycles after chip ``N - 1`` (an early chip does not
count as a chip ``N - 1``).
The model needs only the differences between slots, so the phase of the first chip does not matter.

``ops.hex`` holds host actions, 32 digits a line, run in file order:

.. list-table::
   :header-rows: 1

   * - bits
     - field
   * - 127:96
     - the line of ``chips.hex`` before which the action is run (the line count for the end of the case)
   * - 95:64
     - data
   * - 63:32
     - mask
   * - 31:24
     - kind
   * - 23:16
     - register address
   * - 15:0
     - zero

.. list-table::
   :header-rows: 1

   * - kind
     - action
   * - 1
     - write ``data`` to the address
   * - 2
     - read the address and fail unless ``(rdata and mask) = (data and mask)``
   * - 3
     - read the address until ``(rdata and mask) = (data and mask)``, failing after 200 reads
   * - 4
     - hold ``core_rst_n`` low for ``data`` core cycles, and never less than the minimum of 4 ``port_clk``
       cycles (16 core cycles); the next segment starts
   * - 5
     - hold ``port_rst_n`` low for ``data`` port cycles
   * - 6
     - sink mode from now on: 0 always ready, 1 never ready, 2 random (``+seed``), 3 ready only in the cycle
       after it has seen ``sym_valid``
   * - 7
     - wait ``data`` core cycles

The actions before chip ``N`` must end within the gap before it.
The bench fails a case whose gap is too short, rather than stretch it, because a longer gap would move the
commits.
Actions start as soon as chip ``N - 1`` has been driven.
The model puts a wait of at least 400 cycles ahead of every action that changes adaptation, taps or ``D``,
so that the update of the last symbol has been committed (17 slots) and none is in flight.

``symbols.hex`` holds the expected link words in order, 12 digits: bits 47:40 the segment, bit 39
``sym_last``, bits 36:32 ``sym_half_slot``, bits 31:0 ``sym_data``.
Within a segment the words must come in order and equal.
At a core reset the words received in the ending segment must be a prefix of its expected words, because the
reset cuts the half-slot in transfer.
At the end of the case every expected word of the last segment must have been received.

``commits.hex`` holds the commits in order, 24 digits: bits 95:88 the segment, bits 63:32 the value of
``LAST_COMMIT`` after the commit, and bits 31:0 the index of the symbol's last chip, or all ones for an
apply.
Whenever no action is running the bench reads ``LAST_COMMIT``, and every new value must be the next entry or
a later one of its segment.
For each updater commit seen, the bench takes the cycles from driving the symbol's last chip to driving the
first chip that the new taps equalize.
That count is an upper bound of the loop latency, because the commit comes before that chip's FIR slot and
the last equalized chip leaves the FIR after its own chip was driven.
Every run keeps the largest count, fails above 352, and prints it at the end as ``FIGURE tap_update_cycles N``.

Runs
----

.. list-table::
   :header-rows: 1

   * - run
     - what it shows
   * - ``+case=workload``
     - sustained chips every 20 cycles, sink always ready, adaptation on, a multipath channel with a centred
       LMMSE solution (``D`` = 5), five active codes in QPSK, 16QAM and 64QAM, CPICH; prints
       ``FIGURE symbol_cycles N`` (cycles per 16 symbols over whole half-slots) and gives the activity for
       power
   * - ``+case=reload``
     - a reload in traffic (adaptation off, taps and a new ``D``, apply, on), a ``D`` change in mid-frame, a
       tap write and an apply with adaptation on (no effect, flags), then twelve tap writes with adaptation on
       from 24 cycles before to 20 cycles after an updater commit (no effect, flags)
   * - ``+case=scrambler``
     - a code number of 1,600 or more written in mid-frame and used across two frame starts, a rewrite while
       busy, a frame start while busy
   * - ``+case=shadows``
     - codes 1, 4 and 7 made live before the first frame, then all 15 codes with rotated modulations written
       in mid-subframe, armed and made live at the boundary, and a shadow write while armed
   * - ``+case=core_reset``
     - core reset alone in mid-traffic and in mid-burst, with at least one word taken at the second or third
       ``core_clk`` edge after ``core_rst_n`` falls, chips at the first three edges after it, a register access
       in the first cycle after it, a dropped early chip, and both resets acting directly with ``scan_mode``
       high
   * - ``+case=port_reset``
     - port reset in each ``port_clk`` cycle of a write, the target keeps its old or its new value, an access in
       the first cycle after it
   * - ``+case=resets_min``
     - both resets at their minimum length, alone and together, from a random state, in each cycle of a
       ``STEP`` write, and the core reset alone in each cycle of an apply.
       Over these, ``reg_ack`` must rise at least once in the first two ``port_clk`` edges of a port reset and
       once in the first two of a core reset alone.
       Then a port reset while the host holds ``reg_req`` high on an acknowledged read of all ones
   * - ``+case=overrun``
     - all 15 codes active, a sink stall long enough to discard a half-slot, the flag, the half-slot numbers
       after it
   * - ``+case=limits``
     - zero regularizer with zero input power (the divisor floor), ``y`` clipping both ways with ``z``, ``h``
       and ``C`` at their limits, saturated pilot error, one part of every chip error at full scale with both
       parts clipped on one chip (a gradient of about 0.69 of 2^23), taps saturating both ways
   * - ``+case=backpressure``
     - six half-slots through a sink that raises ``sym_ready`` only after it sees ``sym_valid`` and a random
       sink, a 300-cycle stall that holds a half-slot's last words in the link buffer, a frame restart, and
       every code in every modulation value
   * - ``+case=isolated_access``
     - the first three segments start with ``D`` = 0 and chips two slots apart, so chip buffer port 0 gets
       isolated chip writes, and the FIR windows of chips 7 and 8 after each core reset hold one and two written
       chips, which fall in the first symbol of the frame.
       Over two half-slots the sink takes one word or two at a time and then stalls for 16 cycles, so port 1 of
       every symbol store macro reads single words and pairs.
       In the third segment the updates of ten symbols run in slots without a chip, so the updater reads port 0
       with no write beside it.
       The fourth segment (``D`` = 5, adaptation on, code number 2,000) has one marker and then 43 half-slots,
       so the frame restarts on its own after frame chip 38,399 and 13 half-slots of the next frame follow.
       A frame chip count that reaches 38,399 early, or is compared with 38,399 with any one bit changed
       (54,783 at most), restarts the frame by half-slot 12 of the next frame, which the words, the commits or
       the closing tap reads then show.
       The run simulates 16 ms, about as much as all other runs together, and takes about half of the bench's
       time
   * - ``+cases=tests/cases/resets_alone +case=resets_min +seed=2``
     - the bench's reset sequence of ``resets_min`` from another random state, which includes each reset alone
       while ``reg_ack`` is high.
       Then each reset alone, at its minimum length, while the sink holds ``sym_ready`` low with ``sym_valid``
       high, on the first word of a half-slot and in mid half-slot, with ``reg_rdata`` nonzero at each port
       reset.
       The link keeps its word across the port reset and through the first two ``core_clk`` edges of each core
       reset, and no word of a half-slot cut by the core reset is sent after it

The runs use ``lanus_eq`` at its default ``TAPS`` = 16, as the netlists do.
With the Verilator define ``LANUS_EQ_TAPS`` the bench sets the instance's ``TAPS``.
``make sim-taps32`` runs the bench at ``TAPS`` = 32 on ``tests/cases/taps32/adapt``, after checking that
``model/gen_cases.py --taps 32 --only adapt`` writes that case again unchanged.
It fails on a mismatch, on a crash and on a run longer than 600 s, and takes about 40 s, most of it in the
build.

In that case, after both resets, adaptation is off while random taps from -1,024 to 1,023 and ``D`` = 15
are applied, scrambling code 3,000 is computed, ``STEP`` is set to 2,891 and ``REGULARIZER`` to 512, and
codes 1, 4, 7, 10 and 13 are made live with adaptation on.
Chips carry uniformly random 8-bit samples on every part, 20 cycles apart, with ``smp_frame`` on chip 38.
The chips stop 8 chips after the first symbol of the frame, so that its update is the only one.
``COMMIT_COUNT`` then reads 2 (the apply and that update), adaptation is turned off and all 64 taps are read.
Adaptation is then on again for two half-slots, whose 2,560 words and 160 updater commits are compared, and
every tap is read at the end.
At ``TAPS`` = 32 the input power covers 31 chips and is complete only at phase 6 of slot ``s0 + 3``.
A divider that starts at phase 5 takes the power without the newest chip, so the first update's normalized
step becomes 134 instead of 132 and 21 of the 64 taps read after it differ (``model/test_model.py``).

The symbol store's port 0 takes only the despreader's writes, a symbol's 16 words in code order, so each
macro takes three to seven writes in a row once a symbol, and no input gives it a single write or a pair.
Chip buffer port 0 takes at most one write a slot, and the updater's reads come in runs that the slot phase
fixes, so that port gets no pair either.

The despreader keeps its own count of symbols and half-slots and begins a new frame after half-slot 29 on its
own, at the same chip as the FIR's frame chip count.
A FIR count that never reaches 38,399 therefore changes no output, and no run can show it.

The tap writes at the end of the reload run go to taps 12 to 15 of antenna 0 with ``STEP`` at 0, so every
commit keeps the loaded taps, and a write that reached the staging bank would be committed and read back.
Each write is aimed from the drive cycle of the chip that the next ``LAST_COMMIT`` will name.
The bench sees only the pins, so the two delays that it aims with, from that chip to the commit and from
``reg_req`` to the write in the core, are constants of the bench that were measured in simulation.
The run fails unless the commits come one every 16 chips, so that each write meets the commit that it was
aimed at.

Assertions
----------

The bench checks in every run that no output is unknown once the first core reset has acted, that the link
holds a word until it is taken, that ``reg_ack`` follows the four-phase order, and that outputs change only
at their clock's rising edge.

Each reset takes effect at the third rising edge of its clock after the pin falls (edge 3 below, counting
edge 1 as the first after the fall).
The bench counts these edges at the pins and checks the following in every run.

.. list-table::
   :header-rows: 1

   * - reset
     - check
   * - ``core_rst_n``
     - Up to edge 3 the link works as usual, so a held word stays unchanged at edges 1 and 2, and a word taken
       at edges 1 to 3 is compared with the ending segment's words.
       From edge 3 ``sym_valid``, ``sym_data``, ``sym_last`` and ``sym_half_slot`` (39 flops) are all 0.
   * - ``core_rst_n``
     - ``reg_ack`` may rise at ``port_clk`` edges 1 and 2 and never later while ``core_rst_n`` is low.
   * - ``core_rst_n``
     - At each core reset of a case the bench drives a chip with ``smp_frame`` at every ``core_clk`` edge from
       edge 1 to the second edge after the release.
       The case's reads, words and commits after the reset show none of them.
   * - ``port_rst_n``
     - Up to edge 3 the four-phase rules hold, except that ``reg_ack`` may rise at edge 1 or 2 for a request
       that was waiting when the pin fell.
       From edge 3 ``reg_ack`` and every bit of ``reg_rdata`` are 0.

The runs ``resets_min`` and ``resets_alone`` add these directed checks.

.. list-table::
   :header-rows: 1

   * - action
     - what is compared
   * - port reset, core reset alone, and both, in each ``port_clk`` cycle of a ``STEP`` write
     - ``STEP`` after the reset: the written value after a port reset, or the old value if the write was not
       acknowledged; 0 after a core reset if ``reg_ack`` rose before it or in its first two edges, else the
       written value; 0 after both.
       At least one ``reg_ack`` rises in the first two edges of a port reset, and one in the first two of a
       core reset alone
   * - core reset alone in each ``port_clk`` cycle of an apply (``CTRL.APPLY`` with adaptation off)
     - ``COMMIT_COUNT`` after the reset: 0 if ``reg_ack`` rose before the reset or in its first two edges, so
       the apply is not carried out again, else exactly 1
   * - port reset while the host holds ``reg_req`` high on an acknowledged read of a tap of all ones
     - ``reg_ack`` = 1 and ``reg_rdata`` = ``ffffffff`` at edges 1 and 2, both 0 at edge 3, and after the
       reset the same request is taken again and returns all ones
   * - each core reset of the case while the sink holds ``sym_ready`` low
     - a word is offered at the fall and held unchanged through edges 1 and 2, then cleared at edge 3

RTL simulation cannot show the races that the synchronized assertion removes, such as a reset pin that falls
inside a flop's setup or hold window, or an output that clears inside the neighbour's capture window, because a
simulated flop has neither window.
The bench checks the pins' timing above, which the block meets only with the assertion synchronized.
The crossing entries of the sign-off configuration let each reset pin enter only the first stage of a
two-flop synchronizer in its clock (``core_rst_n`` into ``u_core_reset_sync`` and ``u_core_reset_port_sync``,
``port_rst_n`` into ``u_port_reset_sync``), and list no crossing into the clear of ``u_ack_sync``, so
sign-off's crossing check fails on any other structure.
That every other flop of a domain takes its reset from its own synchronizer is not checked by any tool, and
stands as written in ``rtl/lanus_eq.sv``.
A ``u_ack_sync`` without its reset lets ``reg_ack`` rise at the third ``port_clk`` edge of a core reset, which
the ``reg_ack`` check of ``core_rst_n`` above rejects.

The SRAM model, ``tb/models/sky130_sram_2kbyte_1rw1r_32x512_8.v``, checks the block's reads in every run and
stops the run with an error at the first fault.
It tells the memories apart by the instance names of the specification (Units).

.. list-table::
   :header-rows: 1

   * - memory
     - fault
     - rule of the specification
   * - symbol store
     - a port 1 read of a row that has not been written since its last read, such as a read in an idle cycle
     - each word is read out once, after its half-slot is complete (Symbol store and link)
   * - chip buffer
     - a read on either port 340 cycles (17 slots) or more after the last write
     - a read serves the FIR slot of a chip, in which the chip is written, or the update of a symbol, which
       ends with the commit 17 slots after the FIR slot of the symbol's last chip (Chip schedule, Commit rule)

The wrapper's input flops have no reset, so the checks start at the fifth clock edge, within the power-up
reset.
The scan shift simulation turns them off with ``+no_read_checks``, since the macros' inputs then carry
shifted data.
Over the ten runs on the RTL the latest chip buffer read comes 291 cycles after the last write.

Mutants
-------

The mutation check of ``signoff run signoff/lanus_eq.toml --only lock,design,bench,coverage,mutants`` catches
30 of the 30 mutants over all modules and 20 of the 20 in control logic, on the RTL of commit 71cc7d5.
Three mutants drawn over all modules and one in control logic were replaced, because the check proved that
they change no output.
One over all modules and three in control logic were set aside by the check's rule (a RAM's idle pins, unused
reads or order of words) and redrawn.
The one mutant drawn in ``lanus_eq_reset_sync``, its ``scan_mode`` bypass stuck off, is caught by
``core_reset`` in its ``scan_mode`` step.

The control mutant proved equivalent holds the enable of the power sum's clock gate (``u_updater.u_power_gate``)
at 1.
The flops behind the gate then load in every cycle, but each is read only in the cycle after its own valid
flag, so no output changes.
Its proof takes long: in a run beside a layout run it did not end within the check's time, and the mutant
counted as a survivor (19 of 20).

Two of the mutants change no output of the block in any run, and only the SRAM model's checks catch them:

.. list-table::
   :header-rows: 1

   * - mutant
     - effect
     - first failing run
   * - ``rtl/lanus_eq_sram.sv``: the port 1 select of ``u_symbol_store/u_ram4`` stuck active
     - the macro reads in every cycle, and no output uses the extra reads
     - every run, at the fifth edge: ``u_symbol_store.u_ram4.u_macro: port 1 reads row 511, which has not
       been written since its last read``
   * - ``rtl/lanus_eq_updater.sv``: ``at_shared_start`` inverted in the logic of ``shared_bundle``
     - the bundle count stays at zero, so the shared engine, which takes all eight bundles at 16 taps, runs on
       after the last one and repeats the bundles of antenna 0 on port 1 of chip buffer 0 until the next
       symbol starts it again.
       The first repeat writes the same values into the staging bank again, ahead of the commit, and the
       later ones are dropped, so the taps are unchanged.
       When the chips stop after an update with adaptation on, the reads go on.
     - ``limits`` at 152.2 us: ``u_chip_buffer.u_ram_ant0.u_macro: a read 340 or more cycles after the last
       write``; every other run fails too, except ``port_reset`` and ``resets_min``

With the checks held back to edge 100,000, the workload run still stops on the first mutant, at 1.302 ms,
when row 511 of ``u_ram4`` is read again after bank 1 has been read out.
