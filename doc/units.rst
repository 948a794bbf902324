Unit interfaces
===============

These are the interfaces between the units of ``ddr5_einj``. Where a unit's
ports have grown past this list, its own header in ``rtl/`` is the reference.

Conventions
-----------

* Verilog-2005 (``.v``), one module per file, file named after the module,
  one statement per line, no ``initial``, no system tasks, no ``ifdef`` on a
  tool. Synchronous resets only, active high, named ``reset``. Clock ports are
  named ``clock``. Whole words in new names (``address``, ``enable``,
  ``count``); ``_n`` for active low, ``_q`` may mark a register.
* Every unit in the dfi_clk domain has ports ``clock`` and ``reset``. The top
  drives ``reset`` from ``einj_reset_sync``; clock gates are forced open while
  ``reset`` is high.
* Stage names P1 to P5 as in the plan. "At P4" means a register of stage P4,
  valid in the cycle that the CA of the same command sits in the P4 register.
* Phase ``p`` of a cycle is a DRAM clock; beat ``b`` of a cycle is ``2p`` or
  ``2p+1``. 40-bit beats, device ``k`` on bits ``8k+7..8k``.

Bundles between units
---------------------

Slot bundle at P4 (command path to write path, retry, event, regs). For
``s`` in ``a``, ``b``:

========================  =====  ==============================================
Signal                    Width  Meaning
========================  =====  ==============================================
``p4_slot_s_valid``       1      a command start sits in the slot
``p4_slot_s_code``        4      command code as in ENTRY.MATCH
``p4_slot_s_two_ui``      1      two-UI command
``p4_slot_s_phase``       2      phase of its first UI in this P4 cycle
``p4_slot_s_rank``        1
``p4_slot_s_bank``        6      32*rank + 4*BG + BA
``p4_slot_s_row``         18     ACT: its own; RD/WR: the shadow's open row
``p4_slot_s_ca``          28     original CA, UI2 in [27:14], UI1 in [13:0]
``p4_slot_s_sequence``    16     two-UI sequence number, 0 for one-UI
``p4_slot_s_dropped``     1      the RCD drops it (parity error at or before it, or blocking)
``p4_slot_s_legal``       1      legal against the shadow state before it
``p4_slot_s_fire``        1      an entry fired and its action applies
``p4_slot_s_kind``        2      the applied entry's kind
``p4_slot_s_select``      5      its select
``p4_slot_s_mask``        40     its mask
========================  =====  ==============================================

The second UI of a two-UI command that starts in phase 3 is in the next
cycle's phase 0, so the command path carries its masks one cycle on; the
write path only reads the data and CRC fields. ``p4_rcd_blocking`` (1) is high
from the first dropped command to the end of the original stream, and
``retry_stream_end`` (1, from the retry unit) is the pulse that clears it.

Masks into P5 (into ``einj_pipe``): ``p4_ca_mask`` (56), ``p4_parity_mask``
(4) from the command path, and ``p4_data_mask`` (320) from the write path,
each XORed at the D input of P5.

Burst bundle at P3 (write path to retry): aligned original data, one half
burst (eight beats, beats 0 to 7 or 8 to 15) at most per cycle.

========================  =====  ==============================================
``p3_store_valid``        1      a half burst is complete this cycle
``p3_store_half``         1      0 beats 0..7, 1 beats 8..15
``p3_store_sequence``     16     the write command's sequence number
``p3_store_data``         320    beat j of the half in bits 40j+39..40j
========================  =====  ==============================================

Alert bundle (write path to retry and regs): ``alert_fall`` (1) on each
falling edge of ``phy_dfi_alert_n`` (any phase low after a cycle with none),
``alert_parity_error`` (1) with ``alert_parity_sequence`` (16) when a parity
error is predicted, and ``alert_crc_error`` (1) with ``alert_crc_sequence``
(16) when a CRC error is predicted.

Events (every unit to ``einj_event``): each source is ``event_NAME_valid``
(1) and ``event_NAME_payload`` (43), with the code fixed by the name as in the
interface's event table. ``einj_event`` has parameter ``SOURCES`` and inputs
``source_valid`` (SOURCES), ``source_code`` (5*SOURCES), ``source_payload``
(43*SOURCES); lower index wins; each source has a one-deep holding register,
and a new event on a full holder or into a full FIFO is dropped and counted.
Sources where two can occur in one cycle (slot A and B) get two sources.

Counters (every unit to ``einj_regs``): ``count_add`` (3*16), the amount to
add to COUNT[n] this cycle in bits 3n+2..3n.

Configuration (``einj_regs`` to units): ``config_crc_enable``,
``config_alert_enable``, ``config_retry_enable``, ``config_write_latency`` (8),
``config_parity_window_min``, ``_max``, ``config_crc_window_min``, ``_max``
(8 each), ``config_retry_gap`` (8). Trigger entries keep their own
configuration flops in ``einj_trigger``, which decodes 0x400 and up from the
register bus below and returns read data.

Register bus (``einj_regs`` to ``einj_trigger``, dfi_clk): ``register_write``
(1), ``register_read`` (1), ``register_address`` (12), ``register_write_data``
(32); ``trigger_read_data`` (32) is valid the cycle after ``register_read``,
and ``trigger_address_hit`` (1) says that the address is an entry register
(combinational on ``register_address``).

Gate enables (front end to the units that gate on its changes). Each is
high in every cycle at whose end the registers named may load a new value,
and while it is low they keep their value.

=====================  ================  =========================================================
Signal                 From              Registers that may load at the edge ending the cycle
=====================  ================  =========================================================
``p1_command_change``  ``einj_pipe``     CA, parity or CS_n at P1 (combinational from the ports)
``p3_slot_load``       ``einj_decode``   the slot registers at P3
``p4_slot_load``       ``einj_decode``   the P4 copies of the slot registers
``decode_open``        ``einj_decode``   any decode register (the coarse gate's enable register)
``shadow_open``        ``einj_shadow``   any shadow register
``trigger_open``       ``einj_trigger``  any trigger register
``host_strobe_next``   ``einj_ahb``      ``host_write`` or ``host_read``, which rises at that edge
=====================  ================  =========================================================

The slot bundle at P4 and the front end's events and counts mix registers of
decode, shadow and trigger, so a unit that gates on them takes
``decode_open | shadow_open | trigger_open``.

Memories and wrappers
---------------------

=====================  ==============================================================
Wrapper                Ports
=====================  ==============================================================
einj_sram_256x64       clock, chip_enable, write_enable, address (8), write_data (64),
                       read_data (64); read data one cycle after a read, held until the
                       next read. Instantiates ``fakeram_256x64`` as ``u_macro``.
einj_rf_128x64         write_clock, write_enable, write_address (7), write_data (64),
                       read_clock, read_enable, read_address (7), read_data (64);
                       instantiates ``fakeregfile_128x64`` as ``u_macro``.
einj_clock_gate        clock, enable, test_enable, gated_clock; an ICG cell
einj_clock_mux         clock_functional, clock_scan, select, clock_out
einj_sync              clock, reset, data_in, data_out; two stages
einj_reset_sync        clock, reset_n_in, test_mode, reset (active high, synchronous
                       assertion after two stages)
=====================  ==============================================================

The macro models (``fakeram_256x64``, ``fakeregfile_128x64``) are the
project's own, in ``rtl/models/``, with the LEF's pin names: write replaces
the word, a read returns the word on the next edge and holds it, no X while
idle.
