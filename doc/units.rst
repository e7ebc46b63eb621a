Units
=====

This chapter gives the ports between the units of fncc and what each unit
does with them. ``W`` is the FFT word length (``FFT_WIDTH``, 13 to 16). All
units run on ``clk_core`` except ``control_regs`` and the control side of
its crossings. The arithmetic of every datapath unit is defined bit for bit
in the arithmetic chapter and in the reference model.

Three resets are used in the core. ``core_rst_n`` is ``rst_core_n`` after
its ``reset_sync``. ``datapath_rst_n`` is driven by ``bist_port`` and is
also low from the entry into memory test until the macros are back in
functional use, so every unit on it abandons its work as on a core reset.
The loaders, engines, stream stages, transpose buffer, multiplier, splitter
and normalizer are on ``datapath_rst_n``. The sequencer, peak picker,
result port, memory test port and the core side of ``control_regs`` are on
``core_rst_n`` and see memory test through ``flush``. A unit that drives a
macro must hold the macro's functional enables low while its reset is low,
and its read registers and read mux must keep working, because the macros
are read through them during memory test.

Point streams
-------------

Every stream between the engines, the stores and the loaders carries one
complex point a cycle with these signals:

=========== ===== =====================================================
Signal      Width Meaning
=========== ===== =====================================================
valid       1     a point is present in this cycle
first       1     first point of a pass
last        1     last point of a pass
re, im      W     the point, two's complement
=========== ===== =====================================================

The points of one pass are grouped in 32-point transforms. A stream that
leaves an engine also carries ``bin`` (5 bits), the natural index of the
point in its transform, since the engine's output is in bit-reversed order.
Every point is present for exactly one cycle. A consumer never stalls a
stream, so every unit that takes a stream must accept one point in every
cycle.

FFT engine
----------

``sdf_fft32`` is a 32-point radix-2^3 single-delay-feedback pipeline,
instantiated as ``u_row_fft`` and ``u_col_fft``. It holds its own clock gate
(``clock_gate``), whose enable it drives from its inputs.

=============== ===== === ===================================================
Port            Width Dir Meaning
=============== ===== === ===================================================
clk             1     in  clk_core, free running
rst_n           1     in  core reset
test_mode       1     in  forces the clock gate open
in_valid        1     in  input point
in_first        1     in  first point of a pass
in_last         1     in  last point of a pass
in_inverse      1     in  inverse transform, held over the pass
in_halve        1     in  halve at every butterfly stage, held over the pass
in_shift        4     in  input normalization, held over the pass
in_re, in_im    W     in  input point
out_valid       1     out output point, high for exactly one cycle a point
out_first       1     out first output point of a pass
out_last        1     out last output point of a pass
out_bin         5     out natural index of the output point
out_re, out_im  W     out output point
out_overflow    1     out a butterfly stage of this point wrapped
busy            1     out a point of a pass is still inside
=============== ===== === ===================================================

Within a pass the points arrive in order, 32 to a transform, but gaps are
allowed between any two points (the map port can pause). The engine
advances only on a cycle with ``in_valid`` while a pass is entering, so a
gap does not break the pairing of its delay lines. After ``in_last`` it
advances on every cycle until the pass has left, or until the next pass's
first point arrives. Its clock gate is open exactly when it advances, so an
idle engine draws no clock power. The output points of a pass leave in
bit-reversed order, one transform after another, a fixed number of
advances after they entered.

Transpose buffer
----------------

``transpose_buffer`` holds buffers A (``u_tr0``, ``u_tr1``) and B
(``u_tr2``, ``u_tr3``), each 32 x 32 complex points of 32 bits (real part in
bits 15:0 and imaginary part in bits 31:16, each sign-extended from W bits).
A point with transform number ``r`` and index ``k`` is held at address
``32*r + k``, rows 0 to 15 in the first macro of the buffer and 16 to 31 in
the second.

The write side takes the row engine's output stream, numbers its transforms
from 0 at ``first``, and writes into the buffer named by the sequencer at
the start of the pass. It also forms the largest magnitude of the pass and
gives the column engine's input shift for the next read of that buffer.

The read side is started by the sequencer with a buffer and a length, 32 or
16 transforms. Transform ``j`` reads points ``i = 0`` to 31 from address
``32*i + j``, so the column engine sees the transposed array in natural
order. A read register sits at each macro's output. The read stream goes to
the column engine with the buffer's input shift.

====================== ===== === ================================================
Port                   Width Dir Meaning
====================== ===== === ================================================
clk                    1     in  clk_core
rst_n                  1     in  datapath reset
write_buffer           1     in  buffer of the row pass, sampled with in_first
in_valid               1     in  row engine output stream, after its two stages
in_first               1     in  row engine output stream
in_last                1     in  row engine output stream
in_bin                 5     in  row engine output stream
in_re, in_im           W     in  row engine output stream
write_done             1     out pulse, the last point of a pass has been written
read_start             1     in  pulse, start a column read
read_buffer            1     in  buffer to read, with read_start
read_kind              2     in  column pass, with read_start (table below)
read_busy              1     out reads are being issued
out_valid              1     out column engine input stream
out_first              1     out column engine input stream
out_last               1     out column engine input stream
out_re, out_im         W     out column engine input stream
out_inverse            1     out column pass control, changes with out_first
out_halve              1     out column pass control, changes with out_first
out_shift              4     out column pass control, changes with out_first
mask_count             9     in  ``n`` from the template loader
template_norm          4     in  ``s_T`` from the splitter
spectrum_norm          4     in  ``s_Z`` from the multiplier
mask_product_shift     8     out ``b_M``, signed
template_product_shift 8     out ``b_T``, signed
tile_ec                8     out ``ec`` of the tile in the correlation pass
tile_ee                8     out ``eE`` of the region
mbist_en               1     in  A_BIST_EN of the four macros
mbist_men              4     in  macro enable of tr0 to tr3 (bits 0 to 3)
mbist_wen              1     in  test write
mbist_ren              1     in  test read
mbist_addr             9     in  test address
mbist_din              32    in  test write data
mbist_bm               32    in  test bit mask
tr_rdata               32    out read mux output, set to the macro under test
====================== ===== === ================================================

The row passes alternate between the buffers, so buffer A takes the first
row pass after reset. ``write_buffer`` must not change between a pass's
first input point and its first output point.

======================= ========== ======= ======= =========================
``read_kind``           Transforms Inverse Halving ``out_shift``
======================= ========== ======= ======= =========================
0, tile forward         32         0       1       ``s_c`` of the buffer
1, mask inverse         16         1       0       0
2, correlation inverse  16         1       1       ``s_t`` of the buffer
3, template forward     32         0       1       ``s_g`` of the buffer
======================= ========== ======= ======= =========================

The buffer's shift is the ``norm`` of the arithmetic chapter over the 1,024
points of the pass that wrote it. A read issued in cycle ``t`` gives its
point on ``out_*`` in cycle ``t + 3``.

The unit keeps the exponents of the arithmetic chapter. A template forward
read sets ``e_T`` and ``e_M``, a tile forward read sets ``e_Z`` and
``b_M``, and a correlation read sets ``tile_ec``. ``b_T`` follows
``spectrum_norm`` and ``template_norm`` at once, and ``tile_ee`` follows
``mask_count``.

Spectrum multiplier
-------------------

``spectrum_multiplier`` holds the map spectrum store (``u_ms0`` for even
column ``kx``, ``u_ms1`` for odd) and the template spectra store (``u_ts0``
for even ``kx``, ``u_ts1`` for odd, ``conj(T)`` in bits 31:0 and
``conj(M)`` in bits 63:32 of each word). The point of column ``kx`` and row
``ky`` is at address ``32*(kx >> 1) + ky`` in both stores. It has three
modes, each started by the sequencer:

- store: the column engine's output (forward column pass of a tile or of a
  template) is written by ``kx`` and ``bin``. In the mask pass of a tile the
  column before is read back at the same time in natural order of ``ky``,
  multiplied by ``conj(M)`` and sent to the row engine.
- template product: the whole store is read in order of ``kx`` then
  ``ky``, multiplied by ``conj(T)`` and sent to the row engine.
- split: the template splitter reads and writes the stores through its own
  port while the multiplier is idle.

The complex product uses three real multipliers. The unit forms the product
stream's block exponent and the row engine's input shift.

Template splitter
-----------------

``template_splitter`` reads ``Z(k)`` and ``Z(-k)`` from the map spectrum
store and writes ``conj(T(k))`` and ``conj(M(k))`` into the template
spectra store, 1,024 bins, through the multiplier's split port. It reports
done and the exponents of ``T`` and ``M``.

Normalizer
----------

``normalizer`` takes the column engine's output in the two inverse passes
of a tile. Only points with ``bin`` below 16 are new offsets. In the mask
pass it forms the energy of each new offset from its local sums (real part
``S1``, imaginary part ``S2``) and writes it into ``u_en`` at address
``16*dy + dx``. In the template pass it reads that word, adds ``c`` (the
real part) and writes it back, since new offsets arrive only on alternate
cycles, and sends ``(dy, dx, c, E)`` to the peak picker. It gives the tile's
exponents ``ec`` and ``eE`` and has a read port for the picker's neighbour
reads, which the sequencer grants only between passes.

Peak picker
-----------

``peak_picker`` takes the stream of ``(dy, dx, c, E)`` of a tile, keeps the
scored offset of highest score key (the key is formed over two cycles and
compared in a third), reads the best and its four neighbours back from the
energy store, fits the fractions with a serial divider, and hands a tile
result to the result port. It keeps the four best peaks of the region and
hands them over after the region's last tile.

Result port
-----------

``result_port`` queues two tile records and sends them on ``res_`` in the
order they were handed over, and then sends the region record, which it
reads beat by beat from the picker. The first record is copied into the
port, and a second one handed over meanwhile is left in the picker, whose
beats hold until its next ``tile_valid``, and copied when the first has
left. It is on ``core_rst_n`` only, so a record already queued is still
sent after memory test abandons the datapath.

============== ===== === =====================================================
Port           Width Dir Meaning
============== ===== === =====================================================
clk            1     in  clk_core
rst_n          1     in  core reset
res_valid      1     out result port, driven by a flip-flop
res_ready      1     in  result port
res_data       64    out result port, driven by flip-flops
res_last       1     out result port, driven by a flip-flop
tile_valid     1     in  pulse from the picker, a tile record is ready
tile_beat0     64    in  beat 0 of the tile record
tile_beat1     64    in  beat 1 of the tile record
region_valid   1     in  pulse from the picker, the region record is ready
region_sel     4     out beat number of the region record, to the picker
region_beat    64    in  beat ``region_sel`` of the region record
free_entries   2     out queue entries not holding a record
waiting        1     out a record is queued, being sent or on ``res_``
region_taken   1     out pulse, the last beat of a region record was taken
============== ===== === =====================================================

Only the bits of a tile record that can be non-zero are queued. A
``tile_valid`` that finds the queue full is lost, which the sequencer's
admission rule prevents. The region record is sent only when the queue is
empty, so it always follows the tile record of the region's last tile.

Pass sequencer
--------------

``pass_sequencer`` starts every pass as soon as its input is complete and
its output buffer is free, chooses the transpose buffer of each pass, drives
the row engine's input mux (tile loader, template loader or multiplier), and
admits tiles and templates as the interface chapter states. It keeps the
template-valid and region-active flags, counts the tiles of the region, and
holds the region's working copy of the configuration. Its ports are wired
to the control ports of the other units in ``fncc``, and a port that two
units share by name carries the unit's name in the sequencer
(``multiplier_busy``, ``normalizer_busy``, ``picker_busy``).

The column passes read the transpose buffers in the order in which the row
passes wrote them, and every start pulse is registered. A tile enters only
when the row engine is empty, because the engine stops draining a pass once
the next pass's first point has entered, and a gap in the map stream would
otherwise hold the previous tile's last row points and delay its record.

======================== ====================================================== =================================
Pass                     Starts when                                            Signals
======================== ====================================================== =================================
tile row forward         the loader takes a tile's first beat (``tile_start``)  row mux to the tile loader
column forward and row   the row forward pass is written, column reads and the  ``read_kind`` 0, ``store_start``
mask                     multiplier are idle, the mask pass's buffer is free    with ``store_mask``, row mux to
                                                                                the products
row correlation          the row mask pass has entered, the multiplier is idle  ``product_start``
                         and the pass's buffer is free
column mask              the row mask pass is written, column reads, the        ``read_kind`` 1, ``mask_start``
                         normalizer and the picker are idle
column correlation       the row correlation pass is written, column reads and  ``read_kind`` 2, ``template_start``
                         the normalizer are idle
template row forward     the loader takes a template's first beat               row mux to the template loader
template column forward  the template row pass is written, column reads and     ``read_kind`` 3, ``store_start``
                         the multiplier are idle
split                    the template column pass is stored and the template    ``split_start``
                         was not refused
======================== ====================================================== =================================

``tile_allow`` is high while a template is valid, the region's last tile
has not been accepted, the previous tile's row correlation pass has left
the row engine (``busy`` of ``u_row_fft`` is low), the buffer of the next
row pass is free, the result queue has more free entries than there are
tiles in flight, and the datapath is not held by memory test. A tile is in
flight from ``tile_start`` until the picker's ``tile_valid``. ``tpl_allow``
is high while every configuration word has arrived, no region is active, no
record is waiting, no pass, split or tile is in flight, and the datapath is
not held. ``flush`` is high while memory test holds the datapath, and it
clears the passes, the flags and the tile count but not the region number.

The overflow flag of a tile is the OR of ``out_overflow`` over every output
point of the tile's six passes. ``read_grant`` is high while the normalizer
is not busy and the datapath is not held, and ``list_clear`` is
``region_taken``.

Stream stages
-------------

The four streams that turn the inside corner of the floorplan (row engine to
transpose buffer, transpose buffer to column engine, column engine to the
spectrum band, multiplier to row engine) get one register stage at each end,
in ``fncc``, as two ``stream_stage`` instances. Each stage delays valid,
first, last, bin, the pass controls and the data alike, so it adds two
cycles to the stream and nothing else. The sequencer's start rules wait for
completion events, so the stages need no other accounting. The normalizer
takes the column engine's output directly.

Control registers
-----------------

``control_regs`` holds the registers of the interface chapter on
``clk_ctrl`` and keeps the core's configuration copy (``cfg_width``,
``cfg_height``, ``cfg_floor``, ``cfg_mask_min``) on ``clk_core``. REGION,
FLOOR and MASK_MIN cross to the core together in one handshake: the
control side loads a holding register without reset, raises its
request a cycle later, and the core takes all three words under the request
after ``sync_2ff``. The acknowledge returns through ``sync_2ff``. A write
sets a pending flag, and the next handshake starts as soon as the last one
has ended, so a written value waits for at most the handshake in flight and
its own, and reaches the core copy within 11 control cycles of its
acknowledge. Status crosses back the same way,
continuously, with the error events gathered since the last word.

``cfg_done`` is high once a handshake has been taken since the last reset
of either domain, and it is reported back as ``STATUS.config_done``. The
core sees the control reset through its own ``reset_sync``
(``u_ctrl_reset_core``), whose output falls asynchronously as
``rst_ctrl_n`` is asserted, followed by ``sync_2ff``
(``u_ctrl_running_sync``), whose output ``ctrl_running`` falls within three
``clk_core`` edges of the assertion. While ``ctrl_running`` is low the core
takes no handshake and holds ``cfg_done`` low, and it clears its received
flag. A request that the reset cut short can leave the request synchronizer
only before the flag is cleared, so it never counts as received. The
sequencer's ``tpl_allow`` is gated by ``cfg_done`` after its register, so
tpl_ready falls at the third or fourth ``clk_core`` edge after the
assertion.

The control side sees the core reset the same way, through
``u_core_reset_ctrl`` and ``u_core_running_sync``. While ``core_running``
is low it starts no handshake, withdraws a request in flight and marks
every word to be sent again, so the first word that the core takes after
the release was loaded after every write made during the reset. The core
takes a request only after it has seen the request line low since its
reset (``cfg_armed``). A reset short enough for the core to leave it before
the control side has withdrawn the request finds the line still high, and
that request is acknowledged without being taken.

After either reset, each side waits three cycles of its own clock before
its first request, because its synchronized acknowledge reads low for two
cycles even when the other side still holds it high. The control side also
sends the words again when the status shows ``config_done`` low in two
status words received after its last round.

Memory test port
----------------

``bist_port`` registers the test bus of the interface chapter on entry and
drives a sub-bus to the four units that hold macros. The sub-bus has no
further register before the macros' BIST pins. The address, data and bit
mask registers load only while the port is out of its functional state,
because the macros ignore them while A_BIST_EN is low, so they hold their
last value in functional use.

============== ===== ==========================================================
Signal         Width Meaning
============== ===== ==========================================================
mbist_en       1     A_BIST_EN of every macro
mbist_men      9     macro enable, bit ``i`` for ``bist_sel`` value ``i``
mbist_wen      1     test write
mbist_ren      1     test read
mbist_addr     9     test address, bits 7:0 for u_en
mbist_din      64    test write data, bits 31:0 for the 32-bit macros
mbist_bm       64    test bit mask, bits 31:0 for the 32-bit macros
============== ===== ==========================================================

A read on the sub-bus in cycle ``t`` must appear on the unit's
``<macro>_rdata`` in cycle ``t + 2``, through the macro's read register
and the unit's read mux, and stay there until the next read of that macro.
``bist_port`` registers the selected word once more, which gives the four
cycles of the interface chapter. The transpose buffer returns one word for
its four macros.

``bist_en`` is seen one cycle after it changes at the port. When it is seen
high, ``datapath_rst_n`` falls in the next cycle and A_BIST_EN rises three
cycles after that. Accesses presented at the port from the eighth cycle
after ``bist_en`` rose are passed on. When ``bist_en`` falls, accesses
presented from that cycle on are dropped, A_BIST_EN falls three cycles
after the fall is seen, and ``datapath_rst_n`` rises four cycles later, so
that the macros are in functional use eight cycles after the fall. The
picker's reads of the energy store stop when the hold begins, because
``read_grant`` is low while the datapath is held. In ``test_mode`` the
datapath reset follows ``rst_core_n`` directly.

Concurrent cases
----------------

The control units meet the cases that the interface chapter calls
concurrent as follows.

=============================== ===============================================================
Case                            What the control units do
=============================== ===============================================================
template during tiles           ``tpl_allow`` stays low while the region is active, a tile is
                                in flight or a record waits, so the first beat is taken only
                                after the region record has been taken and the datapath is idle
configuration write in a region the core copy changes when the word arrives, and the working
                                copy taken at ``tpl_start`` does not
memory test in mid-tile         the datapath is held in reset, the sequencer drops its passes,
                                flags, tile count and tiles in flight, the picker and loaders
                                flush, and the result queue, a region record already handed
                                over and the region number are kept
core reset alone                every core unit resets, the control side withdraws its request
                                and sends the words again after the release with every value
                                written meanwhile, and ``tpl_allow`` waits for ``cfg_done``
control reset alone             the registers take their reset values, ``cfg_done`` falls at
                                the assertion and rises when the words sent after the release
                                are taken, so the core copy returns to the reset values, and the
                                passes in flight continue
reset during a crossing         the holding register keeps its word, so the other side takes
                                either the old word or the complete new one
access right after a reset      the access waits for ``reg_ack``, which rises once the
                                domain's ``reset_sync`` has released it
=============================== ===============================================================

tile_loader
-----------

``tile_loader`` takes the map port and sends the tile's 1,024 pixels to the
row engine's input mux as one point a cycle, in raster order. It holds two
beats: one being sent pixel by pixel and one waiting, so the DMA can keep
up at one beat every eight cycles without a gap in the point stream.

=========== ===== === =======================================================
Port        Width Dir Meaning
=========== ===== === =======================================================
clk         1     in  clk_core
rst_n       1     in  core reset
map_valid   1     in  map port
map_ready   1     out map port, driven by a flip-flop
map_data    64    in  map port
map_last    1     in  map port
tile_allow  1     in  a new tile may start
flush       1     in  drop the tile in progress, map_ready low while high
tile_start  1     out one-cycle pulse, the first beat of a tile was taken
map_frame   1     out one-cycle pulse, map_last did not match the beat count
out_valid   1     out point present
out_first   1     out pixel 0 of the tile
out_last    1     out pixel 1,023 of the tile
out_re      W     out ``q``, scaled as the arithmetic chapter gives
out_im      W     out ``q*q/128``, scaled as the arithmetic chapter gives
=========== ===== === =======================================================

A tile begins with the first beat taken while no tile is in progress, and
ends with its 128th beat, whatever map_last says. ``tile_allow`` is looked
at only between tiles, so the sequencer drops it after ``tile_start`` and
raises it again when the next tile may enter. It must be low again
within 1,000 cycles of ``tile_start``, before the tile's 128th beat can
arrive. map_ready is high in a cycle when a tile is in progress or
``tile_allow`` was high in the cycle before, ``flush`` was low in the cycle
before, and the buffer has room. A gap in the map stream becomes a gap in
the point stream. ``flush`` empties the buffer and the point stream at once.

template_loader
---------------

``template_loader`` takes the template port and sends the 32x32 zero-padded
array ``t + j*m`` to the row engine's input mux, row by row, one point a
cycle. Points outside the 16x16 template are zero and are sent without
waiting for beats, so the 16 padded rows follow the last beat at once. It
holds two beats and counts the mask bits.

============ ===== === ======================================================
Port         Width Dir Meaning
============ ===== === ======================================================
clk          1     in  clk_core
rst_n        1     in  core reset
tpl_valid    1     in  template port
tpl_ready    1     out template port, driven by a flip-flop
tpl_data     32    in  template port
tpl_last     1     in  template port
tpl_allow    1     in  a new template may start
flush        1     in  drop the template in progress, tpl_ready low while high
mask_min     9     in  the working copy of MASK_MIN.min
tpl_start    1     out one-cycle pulse, the first beat of a template was taken
tpl_done     1     out one-cycle pulse, the 128th beat has been counted
mask_count   9     out ``n``, valid from tpl_done until the next tpl_done
tpl_refused  1     out ``n`` below ``mask_min``, valid with mask_count
tpl_frame    1     out one-cycle pulse, tpl_last did not match the beat count
out_valid    1     out point present
out_first    1     out point 0 of the array
out_last     1     out point 1,023 of the array
out_re       W     out template value, scaled as the arithmetic chapter gives
out_im       W     out mask bit, scaled as the arithmetic chapter gives
============ ===== === ======================================================

``tpl_allow`` and ``flush`` work as ``tile_allow`` and ``flush`` of the
tile loader. A template takes exactly 128 beats, and a mismatch of tpl_last
gives a ``tpl_frame`` pulse. ``mask_min`` is compared when the count is
complete, so it must hold the working copy from ``tpl_start`` on. The loader
sends the whole array whether or not the template is refused, and the
sequencer decides what follows. The first beat of a template is taken only
after the previous array has left, even with ``tpl_allow`` high.

spectrum_multiplier
-------------------

``spectrum_multiplier`` takes the column engine's output stream and sends
its products to the row engine's input mux. Each pass is started by a pulse
from the sequencer.

============== ===== === ====================================================
Port           Width Dir Meaning
============== ===== === ====================================================
clk            1     in  clk_core
rst_n          1     in  core reset
in_valid       1     in  column engine output stream
in_first       1     in  column engine output stream
in_last        1     in  column engine output stream
in_bin         5     in  ``ky`` of the point
in_re, in_im   W     in  ``Z(kx, ky)``
store_start    1     in  pulse, the next column pass is written into the store
store_mask     1     in  with store_start: also send ``Z*conj(M)``
product_start  1     in  pulse, read the store and send ``Z*conj(T)``
mask_shift     8     in  ``b_M``, signed, held over the mask pass
template_shift 8     in  ``b_T``, signed, held over the template pass
spectrum_norm  4     out ``s_Z`` of the last forward store pass
busy           1     out a pass is armed or running
out_valid      1     out product point present
out_first      1     out first point of the product pass
out_last       1     out last point of the product pass
out_re, out_im W     out product point
out_overflow   1     out the product point was wrapped
split_active   1     in  the split port drives the stores
split_ms_ren   2     in  read ms0 (bit 0) and ms1 (bit 1)
split_ms_addr0 9     in  ms0 read address
split_ms_addr1 9     in  ms1 read address
split_ts_wen   2     in  write ts0 (bit 0) and ts1 (bit 1)
split_ts_addr  9     in  ts write address, both macros
split_ts_wdata 64    in  ``conj(M)`` in 63:32, ``conj(T)`` in 31:0
mbist_en       1     in  A_BIST_EN of the four macros
mbist_men      4     in  macro enable of ms0, ms1, ts0, ts1 (bits 0 to 3)
mbist_wen      1     in  test write
mbist_ren      1     in  test read
mbist_addr     9     in  test address
mbist_din      64    in  test write data, bits 31:0 for ms0 and ms1
mbist_bm       64    in  test bit mask, bits 31:0 for ms0 and ms1
ms0_rdata      32    out read register of u_ms0
ms1_rdata      32    out read register of u_ms1
ts0_rdata      64    out read register of u_ts0
ts1_rdata      64    out read register of u_ts1
============== ===== === ====================================================

``store_start`` must come before the first point of the column pass it
arms. In a store pass, transform ``kx`` (counted from in_first) is written
at ``32*(kx >> 1) + in_bin`` of ``ms[kx & 1]``. With ``store_mask``, column
``kx`` is read back from the cycle after its 32nd point is written, one
point a cycle in natural order of ``ky``, and its products leave as
transform ``kx`` of the product pass. Column ``kx + 1`` is written into the
other macro meanwhile, and column ``kx + 2`` cannot start before the read
is done. ``product_start`` reads the 1,024 points in order of ``kx``, then
``ky``, and sends them without a gap. ``busy`` falls after the last
product has left or, in a pass without products, after the last write.

``spectrum_norm`` is the ``norm`` over the points of a forward store pass
with bin ``(0, 0)`` left out, and it holds from the fall of ``busy`` until
the next store pass. The product shifts come from the transpose buffer's
exponent bookkeeping. Any shift from ``3 - W`` up is handled, and a shift
above ``W + 17`` gives the same products as ``W + 17``.

The split port is used only while the unit is idle. While ``split_active``
is high it drives the functional inputs of all four macros through a
multiplexer and no register, so the splitter drives it from flip-flops. A
read presented in cycle ``t`` appears in ``ms0_rdata`` or ``ms1_rdata`` in
cycle ``t + 2``, and a write presented in cycle ``t`` is done at the end of
that cycle.

The read registers capture the macros' outputs in every cycle, in
functional use and in memory test. The test bus goes straight to the
macros' BIST pins.

template_splitter
-----------------

``template_splitter`` runs once per template, after the column forward pass
of the template has been stored, and drives the split port of the
multiplier.

============== ===== === ====================================================
Port           Width Dir Meaning
============== ===== === ====================================================
clk            1     in  clk_core
rst_n          1     in  core reset
start          1     in  pulse, split the map spectrum store
flush          1     in  stop at once
done           1     out pulse, every bin of the template store is written
template_norm  4     out ``s_T`` of the stored ``conj(T)``, held until the next start
split_active   1     out to the multiplier, from start until done
split_ms_ren   2     out split port
split_ms_addr0 9     out split port
split_ms_addr1 9     out split port
split_ts_wen   2     out split port
split_ts_addr  9     out split port
split_ts_wdata 64    out split port
ms0_rdata      32    in  read register of u_ms0
ms1_rdata      32    in  read register of u_ms1
============== ===== === ====================================================

Both macro pairs work at once. Each cycle ms0 and ms1 are read, one for
``Z(k)`` and the other for ``Z(-k)`` of its current bin, and ``-k`` has the
parity of ``k``, so every pair lies in one macro. ts0 and ts1 are written
on alternate cycles. The split takes about 1,030 cycles.

normalizer
----------

``normalizer`` takes the column engine's output in the two inverse passes of
a tile, each armed by a pulse from the sequencer.

============== ===== === ====================================================
Port           Width Dir Meaning
============== ===== === ====================================================
clk            1     in  clk_core
rst_n          1     in  core reset
in_valid       1     in  column engine output stream
in_first       1     in  column engine output stream
in_last        1     in  column engine output stream
in_bin         5     in  ``dx`` of the point when below 16
in_re, in_im   W     in  ``S1`` and ``S2``, or ``c`` in the real part
mask_start     1     in  pulse, the next column pass is the inverse mask pass
template_start 1     in  pulse, the next column pass is the inverse template pass
mask_count     9     in  ``n`` of the region's template
flush          1     in  stop at once
busy           1     out a pass is armed or running
pick_valid     1     out offset present
pick_first     1     out first offset of the tile
pick_last      1     out last offset of the tile
pick_dy        4     out offset in y
pick_dx        4     out offset in x
pick_c         16    out ``c``, signed mantissa
pick_energy    16    out ``E``, unsigned mantissa
read_en        1     in  picker read of the energy store
read_addr      8     in  ``16*dy + dx``
mbist_en       1     in  A_BIST_EN of u_en
mbist_men      1     in  macro enable of u_en
mbist_wen      1     in  test write
mbist_ren      1     in  test read
mbist_addr     8     in  test address
mbist_din      32    in  test write data
mbist_bm       32    in  test bit mask
en_rdata       32    out read register of u_en, ``c`` in 31:16, ``E`` in 15:0
============== ===== === ====================================================

Transform ``dy`` of a pass is counted from in_first. The mask pass writes
``E`` of every point with ``in_bin`` below 16 at ``16*dy + dx``, with ``c``
zero. The template pass reads that word, sends the offset to the picker
when ``E`` has returned, and writes ``c`` beside it in a later free cycle.
The offsets leave in the engine's order, ``dx`` bit-reversed within each
``dy``. ``busy`` falls when the last write of the pass is done.

The picker's read port is served only while ``busy`` is low, and the
sequencer grants it only between passes. It reaches the macro through a
multiplexer and no register, so the picker drives it from flip-flops. A
read presented in cycle ``t`` appears in ``en_rdata`` in cycle ``t + 2``.

peak_picker
-----------

``peak_picker`` takes the normalizer's offset stream of a tile, reads the
neighbours of the best offset back from the energy store, and hands the
tile result and, after the region's last tile, the region's list to the
result port as finished record beats.

================ ===== === ==================================================
Port             Width Dir Meaning
================ ===== === ==================================================
clk              1     in  clk_core
rst_n            1     in  core reset
flush            1     in  drop the tile in progress
list_clear       1     in  pulse, empty the region's list
pick_valid       1     in  offset present, never in two consecutive cycles
pick_first       1     in  first offset of the tile
pick_last        1     in  last offset of the tile
pick_dy          4     in  offset in y
pick_dx          4     in  offset in x
pick_c           16    in  ``c``, signed mantissa
pick_energy      16    in  ``E``, unsigned mantissa
tile_ec          8     in  signed exponent of ``c``, sampled with pick_first
tile_ee          8     in  signed exponent of ``E``, sampled with pick_first
tile_floor       32    in  working copy of FLOOR, sampled with pick_first
tile_x           5     in  column of the tile in its region, sampled with pick_first
tile_y           5     in  row of the tile in its region, sampled with pick_first
tile_region      8     in  region number, sampled with pick_first
tile_final       1     in  the region's last tile, sampled with pick_first
tile_overflow    1     in  a transform of the tile overflowed, sampled with pick_last
read_grant       1     in  the energy store may be read
read_en          1     out read of the energy store
read_addr        8     out ``16*dy + dx``
en_rdata         32    in  read register of u_en, ``c`` in 31:16, ``E`` in 15:0
busy             1     out from the first offset until the tile has entered the list
tile_valid       1     out pulse, a tile result is ready
tile_beat0       64    out beat 0 of the tile record, valid with tile_valid
tile_beat1       64    out beat 1 of the tile record, valid with tile_valid
region_valid     1     out pulse, the region record is ready
region_sel       4     in  beat number of the region record, 0 to 8
region_beat      64    out beat ``region_sel`` of the region record
================ ===== === ==================================================

Every beat carries its kind in bits 63:60 as the interface chapter gives,
so the result port only queues and sends them. The offsets of a tile may
come in any order, since ties are broken by the offset itself, but there
must be exactly one ``pick_first`` and one ``pick_last``, and they must be
the first and last ``pick_valid`` of the tile. ``pick_valid`` is never high
in two consecutive cycles, because the key unit takes two cycles for each
offset.

After the last offset the picker reads the best offset's word and then the
neighbours of the best, at most four, one read at a time. ``read_en`` is
high only in a cycle with ``read_grant`` high, and the word is taken from
``en_rdata`` three cycles later. The sequencer raises ``read_grant`` when
the normalizer's ``busy`` has fallen after the inverse template pass, and
must not arm the next inverse mask pass while the picker's ``busy`` is high,
since that pass overwrites the words being read. An empty or overflowed
tile makes no reads.

``tile_valid`` follows the last offset by at most 70 cycles plus the
cycles spent waiting for ``read_grant``. The tile then enters the list,
which takes at most 25 more cycles, and ``busy`` falls when it is done.
For the region's last tile ``region_valid`` is given in that cycle.
``region_beat`` holds the list from ``region_valid`` until ``list_clear``,
and the next region's first tile must not reach the picker before that. The result port must take every
``tile_valid`` and ``region_valid``, because the picker cannot wait.

``list_clear`` empties the list and zeroes its tile count. ``flush``
(memory test entry, or an abandoned region) drops the tile in progress,
stops any read, and also empties the list unless ``region_valid`` has been
given and ``list_clear`` has not yet followed, so that a region record
already queued is still sent whole.
