Microarchitecture
=================

This page gives the signals between the units of ``prach``. Each unit's own
chapter gives its inside. Every signal here is in the ``clk`` domain, and
every unit resets its control state on ``reset``, the active-high
synchronous reset from ``prach_reset_sync``. Types and constants come from
``prach_pkg``.

Units and owners of the memories
--------------------------------

.. list-table::
   :header-rows: 1

   * - Unit
     - Memories inside it
   * - ``prach_store``
     - The eight store banks (``prach_sram_256x128``), and the read select of
       all ten banks
   * - ``prach_accumulator``
     - The two accumulator banks (``prach_sram_256x128``)
   * - ``prach_detector``
     - The profile (``prach_sram_256x128``)
   * - ``prach_transform``
     - The three delay-line memories (``prach_sram_256x64``,
       ``prach_sram_128x64``, ``prach_sram_64x64``)

Sample beats
------------

``prach_ingress`` registers each beat that the port takes and marks it.

.. list-table::
   :header-rows: 1

   * - Signal
     - Width
     - Meaning
   * - ``beat_valid``
     - 1
     - A beat, one cycle
   * - ``beat_data``
     - 256
     - The beat, as at the port
   * - ``beat_subframe``
     - 1
     - The beat is beat 0 of a subframe
   * - ``beat_slot``
     - 1
     - The beat is beat 0 of a slot

Arming and alignment
--------------------

``prach_scheduler`` drives these in the cycle of ``beat_valid`` for the beat
that they name, from registered state, so that the front end sees them with
the beat.

.. list-table::
   :header-rows: 1

   * - Signal
     - Width
     - Meaning
   * - ``arm[t]``
     - 2
     - Beat 0 of a subframe or slot with an occasion of technology t (0 LTE,
       1 NR). The front end restarts t's oscillator phase at 0, clears t's
       filter history and takes ``arm_config[t]``
   * - ``arm_config[t]``
     - 2 x ``tech_config_t``
     - The committed configuration, valid with ``arm[t]``
   * - ``align[t]``
     - 2
     - First sample beat of an occasion of t. The front end aligns its output
       grid to this beat and restarts its output index at 0. An align that
       comes while the previous occasion of t still has samples to send takes
       effect once that occasion's last sample has started

The mixer and the Farrow take ``beat_valid`` as well, and honour ``arm``
only with it. The Farrow reads ``arm_config`` for the ratio and, for NR, the
repetition count, which gives each occasion's length.

Front-end output
----------------

.. list-table::
   :header-rows: 1

   * - Signal
     - Width
     - Meaning
   * - ``fe_valid``
     - 1
     - One decimated, resampled sample
   * - ``fe_tech``
     - 1
     - Its technology
   * - ``fe_stream``
     - 3
     - Its stream
   * - ``fe_index``
     - 12
     - Its index n since the last ``align`` of its technology
   * - ``fe_data``
     - 32
     - I in bits 15:0, Q in bits 31:16

The front end sends index n of all eight streams of a technology before any
sample of index n + 1 of it, at most one sample a cycle, and at most eight
NR samples in any 32 consecutive cycles, which the accumulator's queue
assumes. It goes on past
the occasion's length, and capture ignores the samples that it does not
need.

Capture
-------

.. list-table::
   :header-rows: 1

   * - Signal
     - Width
     - Meaning
   * - ``capture_start[t]``
     - 2
     - From the scheduler, with ``align[t]``, when t's memory is free.
       Capture begins with the first sample of index 0 after it, so the tail
       of an earlier grid is never taken. The store then captures indexes 0
       to 1,023 of LTE, the accumulator indexes 0 to 256 R - 1 of NR
   * - ``capture_repetitions``
     - 4
     - R of the NR occasion, valid with ``capture_start[1]``
   * - ``capture_done[t]``
     - 2
     - To the scheduler, one cycle, in the cycle in which the macro writes the
       occasion's last word

``prach_store`` takes bit 0 of ``capture_start`` and drives bit 0 of
``capture_done``, and ``prach_accumulator`` bit 1. The engine reaches the
accumulator banks through a port of ``prach_accumulator``:

.. list-table::
   :header-rows: 1

   * - Signal
     - Width
     - Meaning
   * - ``accumulator_enable``, ``accumulator_write``
     - 2, 2
     - Macro enable and write of each bank
   * - ``accumulator_address``
     - 2 x 8
     - Word address of each bank
   * - ``accumulator_write_data``
     - 128
     - Write-back word
   * - ``accumulator_read_data``
     - 2 x 128
     - Read data of each bank, to the store's select

Engine passes
-------------

A pass reads one stream of one occasion memory into the engine. The scheduler
requests passes with a valid and ready handshake, and ``prach_store`` reads
the N points of an accepted pass at one point a cycle, with no gap between
passes that it accepts back to back.

.. list-table::
   :header-rows: 1

   * - Signal
     - Width
     - Meaning
   * - ``pass_valid``, ``pass_ready``
     - 1, 1
     - Handshake
   * - ``pass_size``
     - 1
     - ``SIZE_1024`` or ``SIZE_256``
   * - ``pass_tag``
     - ``pass_tag_t``
     - Stream, source (0 store, 1 accumulator), inverse (0 reads time
       samples for the transform and writes the spectrum back, 1 reads the
       spectrum in natural bin order for a root), profile slot, and the first
       and last stream flags of a root
   * - ``pass_read_done``
     - 1
     - To the scheduler, one cycle, with ``read_last``

The scheduler keeps two rules for passes: a pass's size matches its memory
(1,024 for the store, 256 for the accumulator), and an inverse pass never
reads a bank whose forward write-back is still pending.

``prach_store`` gives the points to ``prach_zc``:

.. list-table::
   :header-rows: 1

   * - Signal
     - Width
     - Meaning
   * - ``read_valid``
     - 1
     - One point
   * - ``read_first``, ``read_last``
     - 1, 1
     - First and last point of the pass
   * - ``read_index``
     - 10
     - Time index t (inverse 0) or bin k (inverse 1)
   * - ``read_size``, ``read_tag``
     - 1, ``pass_tag_t``
     - As the pass
   * - ``read_data``
     - 32
     - The point, I in bits 15:0

A point reaches ``read_data`` three cycles after its address is registered
(address register, macro read, data register), through the bank and lane
select.

Roots
-----

The scheduler loads each root into ``prach_zc`` before the root's first
pass.

.. list-table::
   :header-rows: 1

   * - Signal
     - Width
     - Meaning
   * - ``root_load``, ``root_accept``
     - 1, 1
     - Valid and ready handshake. ``root_accept`` is high while the pending
       slot is empty, and the scheduler holds ``root_load``, ``root_u`` and
       ``root_size`` until a cycle in which both are high
   * - ``root_u``, ``root_size``
     - 10, 1
     - Root and transform size
   * - ``root_prepared``
     - 1
     - The pending root is ready, at most N + 3 cycles after it was taken.
       The scheduler issues the root's first pass only while this is high. The zc unit makes the pending root active at
       the first point of the next inverse pass with ``first_stream`` set

Transform
---------

``prach_zc`` feeds ``prach_transform`` seven cycles after ``read_*``, in
both kinds of pass. ``prach_transform`` transforms one frame at a time
at one point a cycle. A frame's points enter on consecutive cycles. Frames
may follow one another with any gap, except that the first point of a
256-point frame enters at least ``SWITCH_GAP_CYCLES`` cycles after the last
point of a 1,024-point frame (the cycle numbers differ by at least that
much).

.. list-table::
   :header-rows: 1

   * - Signal
     - Width
     - Meaning
   * - ``transform_in_valid``, ``transform_in_first``
     - 1, 1
     - A point, and the first of its frame
   * - ``transform_in_size``, ``transform_in_tag``
     - 1, ``pass_tag_t``
     - Valid with the first point
   * - ``transform_in_data``
     - 32
     - I in bits 15:0
   * - ``transform_out_valid``, ``transform_out_first``
     - 1, 1
     - An output point, and the first of its frame
   * - ``transform_out_size``, ``transform_out_tag``
     - 1, ``pass_tag_t``
     - With every output point
   * - ``transform_out_index``
     - 10
     - Output position p. The bin or delay is the bit reverse of p over
       10 bits (1,024) or 8 bits (256)
   * - ``transform_out_data``
     - 32
     - I in bits 15:0

``prach_store`` writes the output of each pass with inverse 0 back to its
stream, and ``prach_detector`` takes the output of each pass with inverse 1.

Detector
--------

.. list-table::
   :header-rows: 1

   * - Signal
     - Width
     - Meaning
   * - ``root_info_valid``, ``root_info_ready``
     - 1, 1
     - Handshake, once a root before its first pass. The detector holds at
       most two roots, one accumulating and one being scanned, so a root
       waits here while the scan of the root two before it goes on
   * - ``root_info``
     - ``root_info_t``
     - Header fields, size, window spacing, window count and threshold
   * - ``scan_done``
     - 1
     - One cycle, when a root's packet has gone into the report queue

The detector drives the report port, and sends the abort beat after reset.
