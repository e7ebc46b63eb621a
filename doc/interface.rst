Interface
=========

The fncc block takes 32x32-pixel map tiles on its map port and 16x16
templates on its template port, and returns one tile record for every tile
and one region record for every search region on its result port. Software
sets the region size and the score limits through the register port. This
document gives everything that is seen at the ports, fully enough to verify
the block from it.

All ports except the register port are synchronous to ``clk_core``. The
register port is synchronous to ``clk_ctrl``, which is asynchronous to
``clk_core``.

Ports
-----

============== ====== ===== ========= ==================================================
Port           Dir    Width Clock     Function
============== ====== ===== ========= ==================================================
clk_core       in     1               core clock, 120 MHz
clk_ctrl       in     1               control clock, 50 MHz
rst_core_n     in     1     async     core domain reset, active low
rst_ctrl_n     in     1     async     control domain reset, active low
map_valid      in     1     clk_core  map beat valid
map_ready      out    1     clk_core  map beat accepted when high with map_valid
map_data       in     64    clk_core  eight pixels of one tile row
map_last       in     1     clk_core  last beat of a tile
tpl_valid      in     1     clk_core  template beat valid
tpl_ready      out    1     clk_core  template beat accepted when high with tpl_valid
tpl_data       in     32    clk_core  two template pixels with their mask bits
tpl_last       in     1     clk_core  last beat of a template
res_valid      out    1     clk_core  result beat valid
res_ready      in     1     clk_core  result beat taken when high with res_valid
res_data       out    64    clk_core  result beat
res_last       out    1     clk_core  last beat of a record
reg_req        in     1     clk_ctrl  register request
reg_ack        out    1     clk_ctrl  register acknowledge
reg_write      in     1     clk_ctrl  1 for a write, 0 for a read
reg_addr       in     6     clk_ctrl  register word address
reg_wdata      in     32    clk_ctrl  write data
reg_rdata      out    32    clk_ctrl  read data, valid while reg_ack is high after a read
bist_en        in     1     clk_core  memory test mode
bist_sel       in     4     clk_core  macro select
bist_addr      in     9     clk_core  macro word address
bist_din       in     64    clk_core  write data
bist_bm        in     64    clk_core  write bit mask, a bit is written when its mask bit is 1
bist_men       in     1     clk_core  macro enable
bist_wen       in     1     clk_core  write enable
bist_ren       in     1     clk_core  read enable
bist_dout      out    64    clk_core  read data
scan_en        in     1     both      scan shift enable
test_mode      in     1     both      scan test mode
scan_in        in     8     both      scan chain inputs
scan_out       out    8     both      scan chain outputs
============== ====== ===== ========= ==================================================

Chains 0 to 5 hold ``clk_core`` flip-flops and chains 6 and 7 hold
``clk_ctrl`` flip-flops. In the RTL the scan outputs are driven low and the
scan inputs are unused; the chains are stitched during implementation.

Handshakes
----------

The map, template and result ports use valid and ready. A beat is
transferred on a rising edge of ``clk_core`` at which both are high. Once
valid is high it stays high, with data and last unchanged, until the beat is
transferred. Ready may rise and fall at any time, and the block never makes
ready depend on valid in the same cycle. No port accepts a transfer while the
logic behind it is in reset: map_ready, tpl_ready and res_valid are low
while ``rst_core_n`` is low or its synchronized release has not yet reached
the core, and reg_ack is low while the control domain is in reset.

Map tiles
---------

A tile is 32 rows of 32 pixels, sent as 128 beats in raster order. Beat
``b`` carries pixels ``8b`` to ``8b+7`` of the tile in raster order, pixel
``8b+i`` in ``map_data[8i+7:8i]``. Pixels are unsigned 8-bit values.
map_last is high on the 128th beat. A tile whose map_last does not match
this count sets ``ERROR.map_frame``, and the block still takes exactly 128
beats as the tile.

Tiles of one search region are sent in raster order of the region. The
tiles of a region step by 16 pixels in x and in y, so each tile overlaps its
neighbours by half. The block scores the 256 offsets (0 to 15 in x and in y)
of the template's top left corner inside each tile. The offsets from 16 up
belong to the next tile.

map_ready is low while any of these hold:

- the core is in reset or in memory test mode,
- no valid template is loaded (``STATUS.tpl_valid`` is 0),
- the region's last tile has been accepted,
- the row engine is busy with the inverse passes of an earlier tile,
- the result queue has no room for the records of every tile in flight.

The last four conditions are judged only for the first beat of a tile. The
tile's other 127 beats are always taken while the core is out of reset and
out of memory test mode, at the rate given below.

The block takes a tile's 128 beats at one beat every eight cycles at most,
so that the row engine sees one pixel a cycle. One beat may wait in a
buffer, so beat ``b`` is taken no sooner than ``8*(b-1)`` cycles after
beat 0.

Templates
---------

A template is 16 rows of 16 pixels, sent as 128 beats in raster order. Beat
``b`` carries pixels ``2b`` (bits 15:0) and ``2b+1`` (bits 31:16). In each
16-bit half, bit 15 is the mask bit and bits 8:0 are the template value, a
signed 9-bit number. The other bits must be zero. The template value of a
pixel whose mask bit is 0 is taken as zero. The camera pre-processor sends
the template with its mean over the mask already removed. tpl_last is high
on the 128th beat. A template whose tpl_last does not match this count sets
``ERROR.tpl_frame``, and the block still takes exactly 128 beats as the
template.

tpl_ready is high only while all of these hold:

- the core is out of reset, out of memory test mode, and every configuration
  word has been received at least once since the last reset of either
  domain,
- no search region is active (``STATUS.region_active`` is 0),
- no tile or template is in flight and no record is waiting in the result
  queue.

The configuration part of the first condition, and the second and third
conditions, are judged only for the first beat of a template. The
template's other 127 beats are always taken while the core is out of reset
and out of memory test mode.

The first beat of a template starts a search region. At that beat the
block clears ``STATUS.tpl_valid``, sets ``STATUS.region_active`` and copies
REGION, FLOOR and MASK_MIN into the region's working copy, which is used
until the region ends. The template's mask count ``n`` is the number of
mask bits set. If ``n`` is below ``MASK_MIN.min``, the template is refused:
``ERROR.tpl_refused`` is set, ``STATUS.tpl_valid`` stays 0,
``STATUS.region_active`` is cleared, and no record is sent. Otherwise the
template is transformed and split, and ``STATUS.tpl_valid`` is set when the
template spectra are stored, about 2,600 cycles after the last beat.

Search regions
--------------

A region is a rectangle of ``REGION.width`` by ``REGION.height`` tiles,
taken from the working copy. The region number is 0 for the first template
after a core reset and advances by one at the first beat of every later
template, refused or not, with the exception given under Memory test. Tiles
are numbered in raster order from 0, with ``tile_x`` and ``tile_y`` their
column and row in the region. When the region's last tile has been
accepted, ``STATUS.tpl_valid`` is cleared, so no further tile enters until
the next template has been loaded. The region ends when its region record
has been taken on the result port, and ``STATUS.region_active`` is then
cleared. Only a core reset or memory test mode abandons a region before its
end.

Scores
------

For every offset of a tile, the block forms the correlation ``c`` of the
template with the tile window, and the window's energy
``E = n * sum(p*p) - sum(p)**2`` over the pixels under the mask. Both are
held as 16-bit mantissas with block exponents (``c * 2**ec`` and
``E * 2**eE``), common to the whole tile. An offset is scored when ``c > 0``
and ``E * 2**eE > FLOOR.floor``, and its score is ``c**2 / E``. The tile's
best offset is the scored offset of highest score key, a 16-bit logarithm
of the score. Of equal keys the offset first in raster order (lowest
``dy``, then lowest ``dx``) wins.

The best offset is refined in x and in y by a parabola through the score
keys of its two neighbours on that axis. A neighbour outside the tile's
offsets 0 to 15, or one that is not scored, gives no fit on that axis: the
fraction is zero and the axis's ``no_fit`` flag is set. The exact fixed-point
arithmetic of the scores, exponents and fractions is the reference model's,
described in the arithmetic chapter of the specification.

Each tile's best peak enters the region's list of the four best peaks by
score key, with the exponents applied. Of equal keys the peak already in the
list stays ahead. A tile that has no scored offset, or one whose transform
overflowed, sends a tile record flagged empty or overflowed and does not
enter the list.

Result records
--------------

Every record is a sequence of 64-bit beats with res_last high on its last
beat. Bits 63:60 of every beat give its kind. Fields not listed are zero.

Tile record, two beats, sent for every tile:

===== ======= =======================================================
Beat  Bits    Field
===== ======= =======================================================
0     63:60   kind, 4'h1
0     59      overflow: a transform of the tile overflowed
0     58      no_fit_y
0     57      no_fit_x
0     56      empty: no offset of the tile was scored
0     49:45   tile_y
0     44:40   tile_x
0     39:32   region number, counted from 0 after core reset, modulo 256
0     31:28   best offset dy
0     27:24   best offset dx
0     23:16   fraction in y, signed, in 1/128 pixel
0     15:8    fraction in x, signed, in 1/128 pixel
1     63:60   kind, 4'h1
1     47:32   c, signed mantissa
1     31:16   E, unsigned mantissa
1     15:8    ec, signed exponent of c
1     7:0     eE, signed exponent of E
===== ======= =======================================================

For an empty or overflowed tile, every field after the flags, tile_y,
tile_x and the region number is zero.

Revision 2 of the flight part adds the flag frame in bit 55 of beat 0, and
ID reads 0x464E4302. The base and the flight part of revision 1 keep bit 55
at zero. See Revision 2 below.

Region record, nine beats, sent after the tile record of a region's last
tile:

===== ======= =======================================================
Beat  Bits    Field
===== ======= =======================================================
0     63:60   kind, 4'h2
0     58:56   number of peaks in the list, 0 to 4
0     39:32   region number
0     15:0    tiles in the region
1+2k          peak k (k = 0 to 3, best first), beat 0 of its tile record with kind 4'h3
2+2k          peak k, beat 1 of its tile record with kind 4'h3
===== ======= =======================================================

A list entry that holds no peak is sent as two beats of kind 4'h3 with all
other fields zero.

Records leave in the order of their tiles. A tile record leaves about 3,000
cycles after the tile's last beat, and at most 6,000 cycles after it while
res_ready stays high.

Register port
-------------

Every access is a four-phase handshake on ``clk_ctrl``. The requester sets
reg_write, reg_addr and reg_wdata no later than the cycle in which it raises
reg_req, and holds all of them until reg_ack is high. The block raises
reg_ack when the access is done, with reg_rdata valid for a read. The
requester then lowers reg_req, and the block lowers reg_ack. A new request
may start once reg_ack is low. Reads of an unlisted address return zero and
writes to it are ignored.

======= =========== ==== ============ ===========================================
Address Name        Type Reset        Fields
======= =========== ==== ============ ===========================================
0x00    ID          RO   0x464E4301   block identity and revision
0x01    REGION      RW   0x00002020   width in tiles (5:0), height in tiles (13:8)
0x02    FLOOR       RW   0x00000100   energy floor, unsigned (31:0)
0x03    MASK_MIN    RW   0x00000020   minimum mask count n (8:0)
0x04    STATUS      RO   0x00000000   see below
0x05    ERROR       W1C  0x00000000   see below
0x06    TILES       RO   0x00000000   tiles accepted in the current region (10:0)
======= =========== ==== ============ ===========================================

Bits outside the listed fields read as zero and are ignored on write.
REGION width and height take 1 to 32. A written 0 is stored as 1 and a value
above 32 as 32.

STATUS: ``tpl_valid`` (bit 0), ``region_active`` (bit 1), ``busy``
(bit 2), ``config_done`` (bit 3), ``bist`` (bit 4, memory test mode).
``busy`` is 1 from a tile's first beat until its record is queued, and from
a template's first beat until its spectra are stored or, for a refused
template, until it has left the engines. ``config_done`` is 1 once every
configuration word, including any written since the last reset of either
domain, has reached the core.

ERROR, each bit set by its event and cleared by writing 1 (an event that
arrives with the clearing write sets the bit): ``tpl_refused``
(bit 0), ``map_frame`` (bit 1), ``tpl_frame`` (bit 2), ``overflow`` (bit 3,
a tile record was flagged overflowed).

TILES counts a tile at its first beat. It is cleared at the first beat of
every template, refused or not, at a core reset and in memory test, and it
holds its value after the region ends.

Configuration and status crossings
----------------------------------

REGION, FLOOR and MASK_MIN are configuration words. A write to one is
acknowledged on the register port at once, and the word is then sent to the
core by a four-phase request and acknowledge between the clock domains. The
core takes it into its configuration copy, which a template's first beat
copies into the region's working copy. A write during a search region
therefore changes only later regions. A word reaches the core copy at most
20 control cycles after its write is acknowledged, or after the release of
a core reset in progress at the acknowledge, and a template whose first
beat is taken before that uses the previous value. STATUS,
ERROR events and TILES are sent from the core the same way, and a read
returns the last value received. It lags the core by at most 20 control
cycles, except in ``STATUS.config_done`` and in the first 20 control cycles
after a control reset (see Resets). An error event that occurs while the
control domain is in reset, or in the 20 control cycles before the reset
without having set its bit by then, sets its ERROR bit after the release.

Resets
------

``rst_core_n`` alone resets the core domain. Every tile, template and record
in flight is dropped, including a record in the middle of its beats, the
template spectra are marked invalid, the region is abandoned, and the
region number restarts at 0. Register contents are unchanged. After the
release the control domain sends every configuration word again, with the
values last written, including those written during the reset, and
tpl_ready stays low until that has finished.

``rst_ctrl_n`` alone resets the control domain. The registers return to
their reset values, an access in progress is abandoned, and ERROR is
cleared. When the reset ends, the control domain sends every configuration
word again, so the core's configuration copy also returns to the reset
values. tpl_ready falls within four ``clk_core`` cycles after ``rst_ctrl_n``
falls, or after the last beat of a template whose first beat has already
been taken, and stays low until every word has arrived again. A template
offered meanwhile waits and is judged against the resent values. A template
whose first beat is taken before tpl_ready falls uses the configuration
from before the reset.
Otherwise the core keeps running. The working copy of an active region is
unchanged, and tiles, templates and records in flight continue.

``STATUS.config_done`` reads 0 from the fifth ``clk_ctrl`` cycle after
``rst_core_n`` falls until every word has been sent again after its
release. When no configuration word is written in the meantime,
``STATUS.config_done`` reads 1 at most 50 control cycles after the release
of either reset.

A reset may start in any cycle. The first access after a reset ends may
start in the first cycle after the release, and a register request still
high when ``rst_ctrl_n`` is released is served as a new access. A read of
STATUS or TILES in the first 20 control cycles after that release may
return 0 or any value that the core has held since 20 control cycles before
the reset. An error event of the last ``clk_core`` cycle before
``rst_core_n`` is asserted may be lost.

Memory test
-----------

Memory test mode is entered while bist_en is high. Below, S is the first
rising edge of ``clk_core`` that samples bist_en high, and E the first later
edge that samples it low. Entry abandons the datapath as a core reset does,
but leaves the result queue and the region number alone, so records already
queued are still sent. The map and template ports can still take a beat at S
and at S+1, and map_ready and tpl_ready are low from S+2. Such a beat is
abandoned with its tile or template. A template whose first beat is taken at
S advances the region number, and one taken at S+1 does not. Every macro's
enables are held low for one cycle before and after its test enable changes.

An access is performed at every edge from S+8 on that samples both bist_en
and bist_men high, the last such edge before E included. The macro selected
by bist_sel is then written with bist_din under bist_bm when bist_wen is
high, and read when bist_ren is high. Outside memory test mode the other
``bist_*`` inputs are ignored. The read data appears on bist_dout four
cycles after the cycle in which the read was presented at the port, and
stays until the next read returns. A 32-bit macro returns its word in bits
31:0 with bits 63:32 zero, takes bist_din[31:0] and bist_bm[31:0], and
ignores the address bits above its depth.

======== ======== ============================
bist_sel Instance Macro
======== ======== ============================
0        u_tr0    512 x 32, transpose buffer A
1        u_tr1    512 x 32, transpose buffer A
2        u_tr2    512 x 32, transpose buffer B
3        u_tr3    512 x 32, transpose buffer B
4        u_ms0    512 x 32, map spectrum
5        u_ms1    512 x 32, map spectrum
6        u_ts0    512 x 64, template spectra
7        u_ts1    512 x 64, template spectra
8        u_en     256 x 32, energy
======== ======== ============================

Other values of bist_sel select no macro and read as zero.

``STATUS.bist`` rises at S+1. At E+7 the datapath leaves reset with the
macros back in functional use and ``STATUS.bist`` falls, and the map and
template ports can take beats again from E+10. The template spectra are then
invalid, so a template must be loaded before the next tile. Once bist_en
falls, it must stay low for at least eight cycles, because the block does
not look at it again until the exit.

Concurrent requests
-------------------

A template offered while tiles are in flight waits with tpl_ready low until
the region has ended, the last record has left and the pipeline is empty.
A template offered after a refused one waits until the refused template has
left the engines. A register write during a search region changes only
later regions. Memory test requested in mid-tile abandons the tile at once,
and a template being loaded or transformed is abandoned the same way, while
a record already queued, even one in the middle of its beats, is still
sent whole. A tile offered while a template loads waits with map_ready low
until the template spectra are stored. A read of STATUS, ERROR or TILES
during traffic returns a value at most 20 control cycles old. A
reset of one domain during a register access or a crossing leaves the
other domain's copy equal to a value that was written, never a mixture.

Revision 2
----------

Revision 2 is made on the flight part by a change in metal only. It differs
from revision 1 in the tile record, in the list of peaks that region records
carry, and in the ID register.

=========================== ============ ============
Item                        Revision 1   Revision 2
=========================== ============ ============
ID                          0x464E4301   0x464E4302
tile record, beat 0, bit 55 always 0     frame
=========================== ============ ============

Frame is the OR over the tile's beats 0 to 127 of (map_last XOR this is
beat 127). It is 1 when map_last is low on the 128th beat or high on any
other beat of the tile, and 0 otherwise. The same per-beat event sets
``ERROR.map_frame``, whether or not a record follows. The beat count
restarts only at core reset and in memory test, never on map_last, so a
source that sends a tile one beat short or long shifts every later tile of
the region by that beat, and those tiles are misframed too. Each tile is
judged on its own 128 beats.

A tile record with frame set is sent like that of an empty or overflowed
tile. Every field after the flags, tile_y, tile_x and the region number is
zero, no_fit_x and no_fit_y are 0 (as for an empty or overflowed tile in
both revisions), and empty and overflow keep their own meanings. The tile does not enter the region's list of peaks, so bit 55 of
a peak entry in a region record is always 0. The region record still counts
the tile in its tiles field.

A core reset clears the flag of every tile in flight along with the tiles,
and so does memory test, which abandons them. A record already waiting in
the result queue keeps its frame bit and is sent whole.

