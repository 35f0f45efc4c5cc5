Units and their connections
============================

The RTL of ``sre`` is split into the units below, one module per file in
``rtl/``. Each unit is clocked by ``clk_core`` unless stated, with a
synchronous active-low reset ``rst_n`` taken from the core reset synchronizer.
Only the reset synchronizers use flops with an asynchronous reset. Buses that
carry one value per lane or bank are packed, lane or bank 0 in the low bits.
``LANES`` (4 to 8) is a parameter of every unit that depends on it.

Margin-map entries are 8 bits: level in [7:3] and priority in [2:0]. A row is
32 entries, entry j (subchannel j) in bits 8j+7 to 8j.

Memories
--------

.. list-table::
   :header-rows: 1

   * - module
     - ports
     - behaviour
   * - ``sre_sram_sp``
     - ``clk, ce, we, addr[7:0], wdata[63:0], rdata[63:0]``
     - wraps one ``fakeram_256x64`` (instance ``u_macro``); a read (ce, not we)
       gives ``rdata`` after the next edge; a write does not change ``rdata``
   * - ``sre_rf_2p``
     - ``clk, re, raddr[6:0], rdata[63:0], we, waddr[6:0], wdata[63:0], wmask[63:0]``
     - wraps one ``fakeregfile_128x64`` (instance ``u_macro``), both ports on
       ``clk``; a read gives ``rdata`` after the next edge and returns the old
       word when it meets a write to the same address

The models of both macros are in ``rtl/macros/`` and are used by simulation
only; synthesis takes the macros as black boxes from their Liberty views.

Unit connections
----------------

.. list-table::
   :header-rows: 1
   :widths: 16 84

   * - unit
     - connections
   * - ``sre_restab``
     - 8 ``sre_sram_sp``. Write port from the intake: ``wr_valid, wr_index[10:0],
       wr_data[63:0]`` (entry n in bank n mod 8, word n div 8). Read ports, one
       per bank: ``rd_valid[7:0], rd_addr[63:0]`` (8 bits a bank), ``rd_data[511:0]``
       one cycle later. After reset it clears bit 47 (valid) of all 256 words of
       every bank and then raises ``ready``.
   * - ``sre_proj``
     - one projection lane. ``start`` (pulse), ``win_start[15:0]``,
       ``win_len[8:0]``, ``pool_n[4:0]``, ``thr_row[63:0]`` (threshold for record
       priority q in bits 8q+7 to 8q); table read requests and data for the banks
       it owns; one update out: ``upd_valid, upd_ready, upd_bank[2:0],
       upd_word[6:0], upd_half, upd_mask[3:0], upd_entry[7:0]``; ``idle``.
   * - ``sre_xbar``
     - ``LANES`` update inputs as above, one update a cycle out to each of the 8
       banks (``bank_valid[7:0]``, and per bank word, half, mask, entry), with a
       round-robin choice among the lanes that ask for a bank. ``idle``.
   * - ``sre_map_bank``
     - one ``sre_rf_2p``. Stages X (registered update), R (read address), M
       (merge and write with the mask of the touched half), with the forward from
       M to R. Row read port for evaluation: ``rd_valid, rd_word[6:0]`` gives
       ``rd_data[63:0]`` two cycles later; the word read is written to zero
       behind the read. After reset it writes zero into all 128 words and raises
       ``ready``. ``idle`` when no update is in X, R or M.
   * - ``sre_map``
     - the 8 banks. Row read port: ``rd_valid, rd_word[6:0]`` gives
       ``row_valid, row0[255:0], row1[255:0]`` (slots 2w and 2w+1, in subchannel
       order, the bank rotation by w[2:0] undone) three cycles later.
   * - ``sre_intake``
     - demodulator ports; the RSRP snapshot; RSSI conversion and the holding
       register; table write port; history write port ``hist_wr_valid,
       hist_wr_addr[8:0], hist_wr_data[255:0]`` and ``hist_clear``; ``now[15:0]``
       and ``now_open``; ``busy`` (conversion or history write pending). Inputs
       ``sweep_done``, ``proj_active`` (no table writes) and ``eval_active``
       (no history writes).
   * - ``sre_rssi_hist``
     - 8 ``sre_sram_sp`` and 512 written flags. Write port from the intake
       (subchannels 8g to 8g+7 of slot s in bank 4 s[8] + g, word s[7:0]). Read
       port ``rd_valid, rd_addr[8:0]`` gives ``rd_data[255:0]`` and
       ``rd_written`` one cycle later.
   * - ``sre_rssi_avg``
     - steps the window's slots for the evaluation phase, at least 4 cycles a
       slot, reads up to 4 history rows a slot and the map rows, and gives the
       evaluation lanes each slot's map row, its 32 RSSI averages and the first
       subchannels to evaluate.
   * - ``sre_eval``
     - one evaluation lane: the worst level and its priority over L subchannels,
       and the RSSI metric; one candidate a cycle.
   * - ``sre_thresh``
     - level histogram of valid candidates and the search for k.
   * - ``sre_sort``
     - ``LANES``-input sorting network and the best-64 list; ``head`` and
       ``pop`` for the result stream.
   * - ``sre_ctrl``
     - request capture, phases (idle, projection, evaluation, threshold,
       result), the result stream and the pass summary.
   * - ``sre_cfg_core``
     - core side of the configuration copy: staging, guard and commit, the copy
       request from the core after reset.
   * - ``sre_regs``
     - AHB-Lite slave, registers, fabric side of the copy and of the status
       return, interrupt; on ``clk_fabric``.
   * - ``sre_sync``, ``sre_pulse_sync``, ``sre_reset_sync``
     - two-flop synchronizer of a level, pulse synchronizer (toggle and edge),
       reset synchronizer (asynchronous assertion, synchronous release).
   * - ``sre_clock_gate``
     - ``clk, en, test_en, gclk``; instantiates the kit's ICG cell
       (``ICGx1_ASAP7_75t_R``), so that simulation and synthesis see one gate.
