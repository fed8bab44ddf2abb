Interface
=========

loughrea-brc takes two ADC bands, each on its own forwarded clock, resamples both onto a common output grid of 5.5 or 5.0 GS/s, aligns them, re-mixes the upper band and merges the two with complementary crossover filters. This note gives everything that can be seen at the ports and in the registers, in enough detail to build a bit-exact model of the block. Sizes that are internal to the RTL (pipeline depths, word widths that cannot overflow) are not given, except where they fix a latency that the user sees.

The same RTL is built as two products with the same ports and timing: ``loughrea_brc``, with band delays of up to 64 core cycles, and ``loughrea_brc_d128``, with up to 128. They differ only in the range of the delays, the width of the ``A_DELAY`` and ``B_DELAY`` fields and the value of ``ID``. Everything else in this note holds for both. This note describes release 3.4 of the RTL (``ID`` 0x5B2F for ``loughrea_brc``), whose trunk the derivative also carries (``ID`` 0x5B83, laid out as release 4.1 with ``ID`` 0x5B81). The few places where earlier releases differ say so.

Ports
-----

.. list-table::
   :header-rows: 1

   * - port
     - dir
     - width
     - clock
     - meaning
   * - ``core_clk``
     - in
     - 1
     -
     - core clock, a quarter of the output rate: 1.375 GHz (727.3 ps) at 5.5 GS/s, 1.25 GHz (800 ps) at 5.0 GS/s
   * - ``rst_core_n``
     - in
     - 1
     - async
     - core reset, active low
   * - ``timebase_sync``
     - in
     - 1
     - ``core_clk``
     - one-cycle pulse that restarts the timebase counter
   * - ``fclk_a``, ``fclk_b``
     - in
     - 1
     -
     - forwarded clocks of the low band (550 MHz) and the upper band (512.5 MHz)
   * - ``rst_a_n``, ``rst_b_n``
     - in
     - 1
     - async
     - resets of the two capture domains, active low
   * - ``adc_a_data``, ``adc_b_data``
     - in
     - 80
     - ``fclk_a`` / ``fclk_b``
     - eight 10-bit two's-complement samples; lane k is bits 10k+9 to 10k, lane 0 the earliest
   * - ``adc_a_over``, ``adc_b_over``
     - in
     - 8
     - ``fclk_a`` / ``fclk_b``
     - overrange bit of each lane
   * - ``adc_a_marker``, ``adc_b_marker``
     - in
     - 1
     - ``fclk_a`` / ``fclk_b``
     - frame marker of the word on the bus
   * - ``out_data``
     - out
     - 48
     - ``core_clk``
     - four 12-bit two's-complement samples; sample k is bits 12k+11 to 12k, sample 0 the earliest
   * - ``out_valid``
     - out
     - 1
     - ``core_clk``
     - ``out_data`` holds samples
   * - ``out_marker``
     - out
     - 1
     - ``core_clk``
     - the word carries the low band's frame marker
   * - ``ring_clk``
     - in
     - 1
     -
     - register ring clock, 100 MHz
   * - ``rst_ring_n``
     - in
     - 1
     - async
     - ring reset, active low
   * - ``ring_in_data``, ``ring_in_valid``
     - in
     - 8, 1
     - ``ring_clk``
     - ring bytes from the previous block
   * - ``ring_out_data``, ``ring_out_valid``
     - out
     - 8, 1
     - ``ring_clk``
     - ring bytes to the next block
   * - ``ring_id``
     - in
     - 2
     - static
     - this block's address on the ring
   * - ``scan_en``, ``test_mode``
     - in
     - 1
     - static in functional mode
     - scan shift enable and test mode, both 0 in functional operation
   * - ``scan_in``, ``scan_out``
     - in, out
     - 24
     - each chain's own clock
     - scan chain ends

Every ``scan_out`` is 0 while ``scan_en`` is 0. In scan shift, chain 0 runs on ``fclk_a``, chain 1 on ``fclk_b``, chain 2 on ``ring_clk`` and chains 3 to 23 on ``core_clk``; each flop inverts, so a bit arrives at ``scan_out`` complemented once for every flop of its chain.

Each reset clears its two-flop synchronizer at once and the rest of its domain on the domain's rising clock edges, so a reset acts from the first edge of its own clock after the pin falls. A domain whose clock is stopped, or has not run since power-up, keeps its state until its clock runs. The reset is released through the synchronizer. A domain's logic is out of reset from the third rising edge of its clock at which its reset pin is high: a transfer on that edge is accepted, and one on an earlier edge is ignored. While ``test_mode`` is 1 the synchronizers are bypassed.

Operating points
----------------

One layout serves two output rates. Release 3.0 is signed off with ``core_clk`` at 8000/11 ps (727.3 ps), the 5.5 GS/s grid. The same layout also runs the 5.0 GS/s grid at 800 ps, where it keeps more margin on every path. The ADC rates are the same at both points, so only the increments, the moduli and the timebase change. The register defaults are the 5.0 GS/s settings.

.. list-table::
   :header-rows: 1

   * - setting or figure
     - 5.0 GS/s
     - 5.5 GS/s
   * - ``core_clk`` period
     - 800 ps
     - 8000/11 ps (727.3 ps)
   * - band A: 4r, ``STEP_INT``, ``STEP_FRAC``, ``MOD_M``, ``MOD_K``
     - 88/25, 3, 0x851EB851, 25, 23
     - 16/5, 3, 0x33333333, 5, 1
   * - band B: 4r, ``STEP_INT``, ``STEP_FRAC``, ``MOD_M``, ``MOD_K``
     - 82/25, 3, 0x47AE147A, 25, 22
     - 164/55, 2, 0xFB586FB5, 55, 29
   * - timebase period of 80 ns, ``TB_PERIOD``
     - 100
     - 110
   * - release point used by the testbench, ``TB_RELEASE``
     - 50
     - 55
   * - ADC marker to ``out_marker``, at that release point
     - 49 core cycles (39.2 ns)
     - 62 core cycles (45.1 ns)
   * - elastic-buffer read to the east pins, delay 0
     - 27 core cycles (21.6 ns)
     - 27 core cycles (19.6 ns)
   * - crossover cutoff, 0.3 of the output rate
     - 1.5 GHz
     - 1.65 GHz
   * - setup slack at SS of release 3.0's layout (run 25)
     - +89.2 ps (``make grade-budget GRADE_PERIOD=800``)
     - +13.9 ps (sign-off)
   * - power of release 3.0 at the bench's sustained run (TT, delays 0)
     - 95.2 mW (``+test=workload``)
     - 103.4 mW (``+test=grade``)

The marker latency is set by the release point and by the phase of the markers to ``timebase_sync``, so it differs between the two points and is constant over resets at each. A re-mix frequency that is a multiple of 12.5 MHz makes whole turns in the 80 ns timebase period at both points. At 5.5 GS/s a re-mix step with ``NCO_MOD_M`` = 55 serves (400 MHz is ``NCO_STEP`` = 0x4A7904 with ``NCO_MOD_K`` = 36). The response of the crossover at 5.5 GS/s, and the band that it degrades there, are given in the integration notes.

Normal operation
----------------

Capture and elastic buffers
~~~~~~~~~~~~~~~~~~~~~~~~~~~

Each band's receiver registers its 89 bus signals on every rising edge of its forwarded clock. Out of reset, and while the core's ready level for the band is high, the receiver waits for a word with the marker set. The receiver sees the ready level through a two-flop synchronizer on its forwarded clock. Counting the rising edges of the forwarded clock from the ready level's rise, it never takes a marked word sampled on the first edge, always takes one sampled on the third or a later edge, and takes one on the second edge only if the level rose early enough before the first (the synchronizer's uncertain edge). After the capture reset pin rises, a marked word on the first or second edge is ignored and one on the third or a later edge is taken. A forwarded clock that stops holds both synchronizers as they are, so a stop changes neither count: a band that waits with the ready level long through its synchronizer takes a marked word on the first edge after its clock starts again, and a band whose ready level or reset rose while its clock was stopped does not. A marked word that is not taken leaves the band waiting for the next one. That word is written to address 0 of the band's elastic buffer, and every following word to the next address, one word per forwarded-clock cycle, modulo 32. A word holds the eight samples, their overrange bits and the marker. A bit that flips on every wrap of the write address (the lap bit) is stored with it. Once the first word is written, the band is running. A reset of the capture domain, or a low ready level, stops the writes, and the receiver waits again for a marked word.

The core's ready level for band x is low during a core reset and stays low after it until both of these have happened: a ``timebase_sync`` has restarted the timebase counter, and the band's running level, read through its synchronizer once that synchronizer has refilled (from the third cycle after the reset ends), has been seen low. So every core reset, however short, restarts both receivers, and no band can write, arm or start before the counter is aligned to the timebase. The level rises on the later of two ``core_clk`` edges: the second edge after the one that samples ``timebase_sync`` high, and the edge after the one on which the synchronized running level is first seen low (the third edge after the reset ends, or later).

The system ties the markers to the timebase: the ADC marks one word in each timebase period (every 44 words of band A and every 41 of band B at the specified rates, 80 ns), and ``timebase_sync`` pulses once in the same period, with a fixed phase to the markers.

After an overflow or underflow the band's words, ``FILL_x`` and further ``OVERFLOW_x`` and ``UNDERFLOW_x`` events are undefined until the band restarts. A stop of ``core_clk`` while a band runs overruns that band's buffer, and its words, ``FILL_x``, ``OVERFLOW_x`` and ``UNDERFLOW_x`` are then undefined until the band restarts.

Timebase and release
~~~~~~~~~~~~~~~~~~~~

A timebase counter counts core cycles from 0 to ``TB_PERIOD`` - 1 and wraps. A cycle with ``timebase_sync`` sampled high makes the counter 0 on the next edge. The core sees each band's running level through a synchronizer. A rising running level arms the band's read side, and the counter's value at that moment is kept in ``ARM_COUNT_x``. If that value lies within 3 counts of ``TB_RELEASE`` (circular distance 0 to 3), the sticky flag ``ARM_NEAR_x`` is set, because the synchronizer's uncertain cycle then decides which period the band starts in. An armed band starts on a cycle at which the counter equals ``TB_RELEASE``. With d = (``TB_RELEASE`` - ``ARM_COUNT_x``) mod ``TB_PERIOD``, the band starts d cycles after the cycle in which it armed if d is 2 or more, and one period later (d + ``TB_PERIOD`` cycles) if d is 0 or 1. It then reads its elastic buffer from address 0 in order. A falling running level stops the band's read side at once, and the words already read from the buffer are dropped. The band stays stopped until running rises again and the next release comes. The release point must be chosen by integration so that a band starts with fewer than 31 words in its buffer. ``OVERFLOW_x`` is set once the fill that the core sees reaches 31 while the band waits or runs. That fill counts a word once it is written and its write pointer has crossed into the core clock, which is up to about two words after the word at the pins.

Phase accumulator
~~~~~~~~~~~~~~~~~

Each band keeps a position in input samples, counted from sample 0 (lane 0) of the marked word at address 0. It has an integer part B and a 32-bit fraction F. For band x the configuration gives the increment S = ``STEP_INT`` x 2^32 + ``STEP_FRAC`` (4r in 3.32 fixed point, from 2.0 to 4.0 inclusive), a modulus M (``MOD_M``, 1 to 255) and a count K (``MOD_K``, 0 to M - 1). K must be 0 when S = 4.0, so that a cycle never advances by more than 4. Other settings are not supported. A residue counter Q, 0 at the start, adds a carry of one LSB in K of every M cycles.

Sample 0 of the start word (the marked word at address 0) is input sample 0, and word w of the start is the w-th word written after it. At the start (cycle t = 0): B = ``START_INT`` (0 to 7), F = ``START_FRAC`` x 2^16, Q = 0. In every cycle t, from the values of B, F and Q at the beginning of the cycle:

- carry c = 1 if K > 0 and Q + K >= M, else 0; next Q = Q + K - c x M
- sum = F + S + c (35 bits, no overflow)
- advance a = floor(sum / 2^32), from 2 to 4; next F = sum mod 2^32; next B = B + a

Output sample j of cycle t (j = 0 to 3) uses B and F of the beginning of the cycle and sits at position B + (F + O_j) / 2^32, where O_j = floor(j x S / 4). With p_j = F + O_j, the integer offset is n_j = floor(p_j / 2^32) (0 to 3) and the interpolation fraction is mu_j = bits 31 to 22 of p_j, a 10-bit value u_j from 0 to 1023. The carry c is not added to O_j.

A configuration load changes a band's accumulator on one cycle. Let L be the cycle of the load, as for the delay and the mixer: the cycle from which a changed ``DELAY_x`` takes effect at the delay's output. Here the resampled word of a cycle is counted at the cycle in which it enters the delay (the cycle in which it leaves the delay when ``DELAY_x`` is 0), whatever the delay. The carry, advance and output positions of the word of cycle t are computed with the new ``STEP_INT``, ``STEP_FRAC``, ``MOD_K`` and ``MOD_M`` if t >= L + 13, and with the previous ones otherwise. B, F and Q run on across the change, so the word of cycle L + 13 starts from the values that the previous setting left. A start whose first word is the word of cycle s takes ``START_INT``, ``START_FRAC`` and the step, K and M of its first word from one setting, the new one if s >= L + 13 and the previous one otherwise. Its later words follow the rule above. Loads at any distance, a core reset's load and a request one cycle apart included, each follow this rule, so software can change a band's fields at any time. Q can be M or more after a load that lowers M. It then carries in every cycle until it is below M - K again, but never while K is 0, so a band switched to a step of 4.0 still advances by at most 4. A step that does not match the band's input rate drains or fills its elastic buffer, which ends in ``UNDERFLOW_x`` or ``OVERFLOW_x``.

Releases before 3.3 (``loughrea_brc`` up to 3.2 with ``ID`` 0x5B2C, ``loughrea_brc_d128`` 4.0 and 4.1 with 0x5B80 and 0x5B81, and the block's trunk with release 4.1's mixer, 0x5B2D) differ in three places. They carry with K = 0 too, from a Q of M or more. The carry of cycle L + 13 is decided with the previous ``MOD_K`` and ``MOD_M`` while the step and Q already follow the new ones, so a load that changes K or M while the band runs can leave F and Q one carry away from the new setting's sequence until the band starts again. A start on cycle s = L + 13 takes ``START_FRAC``, its second word's staging request and its first carry from the previous setting and the rest from the new one. Software for those releases changes a band's fields only while its capture reset holds it stopped, or applies them again with the band held and then releases it.

For the 5.0 GS/s grid the defaults are S = 3 x 2^32 + 0x851EB851, M = 25, K = 23 for band A (4r = 88/25) and S = 3 x 2^32 + 0x47AE147A, M = 25, K = 22 for band B (4r = 82/25). The position is then exact every 25 cycles, and the band consumes exactly 352 and 328 samples every 100 cycles.

Resampler
~~~~~~~~~

Input sample i of a band is x[i], a 10-bit signed value (the overrange bits do not enter the datapath). x[i] = 0 for i < 0. For output sample j with m = B + n_j the window is a = x[m-1], b = x[m], c = x[m+1], d = x[m+2], and the cubic Lagrange interpolator in Farrow form gives, with all values exact integers and floor() rounding towards minus infinity (an arithmetic right shift):

- C3 = -a + 3b - 3c + d
- C2 = 3a - 6b + 3c
- C1 = -2a - 3b + 6c - d
- C0 = 6b
- h2 = 4 C2 + floor(C3 u / 256)
- h1 = 4 C1 + floor(h2 u / 1024)
- h0 = 4 C0 + floor(h1 u / 1024)
- y = floor((683 h0 + 512) / 1024)

y is the resampled sample in units of 1/16 of an input LSB, a 15-bit signed value. The four values of a cycle form the band's resampled word, in order j = 0 to 3.

The resampled word of cycle t carries the band's marker if the consumed range B to B + a - 1 contains the index 8w of sample 0 of a word w that was marked at the ADC. With ``START_INT`` = 0 the word of cycle 0 therefore carries the marker of the start word. With ``START_INT`` > 0 that first marker is dropped, and later ones move earlier by the start offset, as the signal does.

A resampled word is valid from cycle 0 of a start until the band stops. A word that is not valid is zero and carries no marker.

Alignment delay
~~~~~~~~~~~~~~~

Each band's word stream is delayed by ``DELAY_x`` core cycles, from 0 to the product's delay depth: 64 in ``loughrea_brc`` and 128 in ``loughrea_brc_d128``, a larger value being taken as the depth. The output in cycle t is the input of cycle t - D, with valid and marker. At the input of the delay, the stream before the end of the last core reset reads as invalid, so no word from before a core reset can come out after it. A change of D takes effect in the cycle the core loads its configuration: from then on the output is the input of D_new cycles earlier, so words can be repeated or skipped at the change, but no word is corrupted. Because the NCO's phase advances with every valid word of band B after the delay, a change of ``DELAY_B`` while band B runs leaves the re-mix phase (D_new - D_old) x ``NCO_STEP`` away from the phase that a start at the new delay would give, until band B starts again after a reset of its own band or of the core. Software that needs the phase tied to the timebase changes ``DELAY_B`` only with a reset to follow.

Upper-band mixer
~~~~~~~~~~~~~~~~

The upper band (band B) is multiplied by a cosine from a 24-bit NCO and trimmed in gain. ``NCO_STEP`` (26 bits, 0 to 2 turns) is the phase advance of one core cycle (four output samples) in units of 2^-24 turn, truncated, and a residue counter with ``NCO_MOD_M`` and ``NCO_MOD_K`` adds one LSB in K of every M cycles, exactly as in the phase accumulator, so that the NCO does not drift. Band B's delayed words form runs: a run starts with a valid word that follows an invalid one, at cycle g, and lasts while the words stay valid. At the start of a run the phase P is ``NCO_PHASE`` x 2^8 and the residue counter Q is 0. After each valid word, c = 1 if Q + K >= M (else 0), Q becomes Q + K - c x M and P becomes (P + ``NCO_STEP`` + c) mod 2^24. Sample j of a word uses the phase theta_j = (P + floor(j x ``NCO_STEP`` / 4)) mod 2^24. The phase is thus set by band B's start, which comes at the release point of the timebase, so it has the same relation to the timebase after every reset; a re-mix frequency that is a multiple of 12.5 MHz makes a whole number of turns in each 80 ns timebase period.

The NCO and gain fields (``NCO_STEP``, ``NCO_MOD_M``, ``NCO_MOD_K``, ``NCO_PHASE`` and ``GAIN``) form one setting, and every word is weighted wholly with one setting, the previous or the new one of a load. Let L be the cycle of a load, the cycle from which a changed ``DELAY_B`` takes effect at the delay's output. The first three words of a run prepare their weights ahead, so the new setting reaches them later than the rest:

- The first three words of a run take the new setting if the run starts at g >= L + 15, and the previous one otherwise. They are weighted as a run that started with their setting, from its own ``NCO_PHASE``.
- A later word of a run, at cycle t, takes the new setting if g >= L + 3 or t >= L + 15, and the previous one otherwise.
- From its fourth word on, a run that starts at g >= L + 3 carries the P and Q that the new setting gives from g, as if the whole run had had it. A run that starts earlier keeps its P and Q running across the load. In every run, P and Q advance after each word with the step, K and M of that word's own setting.

Every valid word before cycle L + 3 therefore takes the previous setting, and every valid word from cycle L + 17 on the new one. The word W at which band B changes setting is the first word that the rules give the new setting:

- for a run that starts before L + 3, which band B may already be in at the load, the word of cycle L + 15, with the phase running on;
- for a run that starts at L + 3 to L + 14, its fourth word, which has the phase of a run started with the new setting, as every later word of the run has;
- for a run that starts at L + 15 or later, its first word.

A run too short to reach its W leaves W to the next run. Every word before W takes the previous setting, W and every word after it the new one, valid and marker are never affected, and no other word of either band changes.

Two loads less than 15 cycles apart occur only as the core's load after a reset followed by a request, since request loads are at least eight ``ring_clk`` cycles apart, and band B has no valid word between the two. The second load then takes the place of the first: the words switch once, by the rules above with L of the second load, from the setting before the first load, which after a core reset is the reset values of the fields. Loads farther apart each follow the rules.

Releases before 4.1 (every release of ``loughrea_brc`` up to 3.2, and ``loughrea_brc_d128`` 4.0, ``ID`` 0x5B2C and 0x5B80) prepare the first three words' weights from the setting as it changes, so a load less than 24 core cycles before band B's first valid word after a gap leaves those three words undefined: each of their samples can be weighted with parts of the previous and the new step, phase offsets and gain. A load while band B runs leaves its words of cycles L, L + 1 and L + 2 undefined in the same way, and so are the second and third words of a run that starts one or two cycles before the load. Every other word follows the new setting from L. Software for those releases keeps a load out of the 24 cycles before that word, which leaves the delay ``DELAY_B`` cycles after band B's start at the release point, so at a ``DELAY_B`` near 128 the window lies beyond the next release point. Release 4.1, the block's trunk with its mixer, release 3.3 and the derivative's trunk after it (``ID`` 0x5B81, 0x5B2D, 0x5B2E and 0x5B82) need no such care.

With q = bits 23 to 22 and i = bits 21 to 12 of theta_j, and the quarter-wave table T[i] = round(2047 cos(2 pi (i + 0.5) / 4096)) for i = 0 to 1023:

- q = 0: cos = T[i]; q = 1: cos = -T[1023 - i]; q = 2: cos = -T[i]; q = 3: cos = T[1023 - i]
- w_j = floor(``GAIN`` x cos / 2048) (``GAIN`` is unsigned 12-bit, 2048 is unity)
- z_j = floor(y_j x w_j / 2048)

z is a 16-bit signed value. The low band (band A) is delayed by the mixer's latency, so that equal ``DELAY_A`` and ``DELAY_B`` settings keep the bands aligned.

Crossover and merge
~~~~~~~~~~~~~~~~~~~

Each band becomes a sample stream s(n), n = 4t + j, equal to the word's samples when the word is valid and 0 otherwise. The crossover filters are the 11-tap symmetric low-pass h[k] on band A and its complement, 32768 delta(k - 5) - h[k], on band B:

h = 0, 416, -813, -2090, 9045, 19652, 9045, -2090, -813, 416, 0 (sum 32768)

- L(n) = sum over k = 0 to 10 of h[k] s_A(n - k)
- H(n) = 32768 s_B(n - 5) - sum over k = 0 to 10 of h[k] s_B(n - k)
- S(n) = L(n) + H(n)
- out(n) = sat12(floor((S(n) + 65536) / 131072))

The taps are a Hamming-windowed sinc with its cutoff at 0.3 of the output rate (1.5 GHz at 5.0 GS/s, 1.65 GHz at 5.5 GS/s), scaled by 32768, rounded, and with the centre tap adjusted so that they sum to 32768 exactly. Other lengths from 11 to 23 taps follow the same rule, with the centre delay (TAPS - 1) / 2; 15 taps give 70, -207, 0, 1084, -1312, -2532, 9459, 19644, 9459, -2532, -1312, 1084, 0, -207, 70. Before a band's first valid word the filter history holds zeros, because a band never starts within the first few cycles after a core reset.

sat12 limits to -2048 to 2047. One output LSB is a quarter of an input LSB, so a full-scale input of one band is close to full scale at the output, and the interpolator's overshoot or the sum of both bands near the crossover saturates. The ADC levels must leave that headroom. From release 1.1 the sticky flag ``OUT_CLIP`` in ``STATUS`` shows that sat12 has limited a valid word. The word of cycle t is valid if band A's or band B's word of cycle t was valid, and carries band A's marker. ``out_data`` is 0 in every cycle in which ``out_valid`` is 0. A band that is stopped adds zero, so the output keeps running on the other band.

Output
~~~~~~

``out_data``, ``out_valid`` and ``out_marker`` come straight from registers. The output is four samples in every core cycle while ``out_valid`` is 1, with no backpressure. The latency from the elastic-buffer read of a word to the east pins is fixed by the pipeline (see the plan) and does not depend on resets, so the ADC marker to ``out_marker`` latency is the same number of core cycles after every reset.

Register ring
-------------

The ring carries packets of four bytes on consecutive cycles with ``ring_in_valid`` high. A byte counter counts the bytes of a packet and returns to byte 0 after byte 3 and after any cycle with ``ring_in_valid`` low, so packets may follow each other back to back.

.. list-table::
   :header-rows: 1

   * - byte
     - bits
     - content
   * - 0
     - 7:6
     - target ring address
   * - 0
     - 5
     - 1 for a write, 0 for a read
   * - 0
     - 4
     - taken: set by the block that served the packet
   * - 0
     - 3:0
     - register address bits 11 to 8
   * - 1
     - 7:0
     - register address bits 7 to 0
   * - 2
     - 7:0
     - data bits 15 to 8
   * - 3
     - 7:0
     - data bits 7 to 0

Every byte is forwarded to ``ring_out_data`` with ``ring_out_valid`` 3 ``ring_clk`` cycles after it arrived. A byte that arrives on edge n (the edge that samples it from ``ring_in_data``) is on ``ring_out_data`` from edge n + 2, so the next block samples it on edge n + 3. A packet for another address passes unchanged. A packet whose target equals ``ring_id`` is served: its taken bit is set, a write stores bytes 2 and 3 into the register when byte 3 arrives, and a read replaces bytes 2 and 3 with the register's value, read when byte 1 arrives. A write to a read-only or unused address changes nothing, and a read of an unused address returns 0. A packet cut short by a low ``ring_in_valid`` is forwarded as far as it came and writes nothing; a cut-short read still carries the register's data in byte 2 if byte 2 arrived. ``ring_out_data`` is 0 in every cycle in which ``ring_out_valid`` is 0. While the ring domain is in reset, ``ring_out_valid`` and ``ring_out_data`` are 0 and incoming bytes are dropped. The ring outputs come from registers, so a byte already on its way can still leave on the first ``ring_clk`` edge after ``rst_ring_n`` falls.

Registers
---------

Addresses are 12-bit word addresses of 16-bit registers. Fields start at bit 0. Unused bits read 0.

.. list-table::
   :header-rows: 1

   * - address
     - name
     - access
     - reset
     - content
   * - 0x000
     - ``ID``
     - RO
     - 0x5B2F or 0x5B83
     - product identifier: 0x5B2F for ``loughrea_brc`` (band delays up to 64 cycles), 0x5B83 for ``loughrea_brc_d128`` (up to 128). Earlier states read 0x5B2C (``loughrea_brc`` up to release 3.2, with the load hazards of sections Phase accumulator and Upper-band mixer), 0x5B2D (the block's trunk with release 4.1's mixer, never released), 0x5B2E (release 3.3), 0x5B80 (release 4.0, both hazards), 0x5B81 (release 4.1, the accumulator's hazard only) and 0x5B82 (the derivative's trunk at release 3.3's RTL, never laid out). Every earlier state judges ``OVERFLOW_x`` only once the band runs (bits 4 and 5 of ``STATUS``).
   * - 0x001
     - ``CONTROL``
     - RW
     - 0
     - bit 0 ``APPLY_REQ``, bit 1 ``SNAP_REQ``; from release 3.2, writing 1 to bit 2 (``CLEAR_DROPPED``) clears ``WRITE_DROPPED``. Bit 2 stores nothing and reads 0.
   * - 0x002
     - ``A_STEP_INT``
     - RW
     - 3
     - bits 2:0, integer part of S for band A
   * - 0x003
     - ``A_STEP_FRAC_HI``
     - RW
     - 0x851E
     - fraction of S, bits 31:16
   * - 0x004
     - ``A_STEP_FRAC_LO``
     - RW
     - 0xB851
     - fraction of S, bits 15:0
   * - 0x005
     - ``A_MOD_M``
     - RW
     - 25
     - bits 7:0, modulus M
   * - 0x006
     - ``A_MOD_K``
     - RW
     - 23
     - bits 7:0, carries K in every M cycles
   * - 0x007
     - ``A_START_INT``
     - RW
     - 0
     - bits 2:0, integer part of the start position
   * - 0x008
     - ``A_START_FRAC``
     - RW
     - 0
     - bits 15:0, top 16 bits of the start fraction
   * - 0x009
     - ``A_DELAY``
     - RW
     - 0
     - delay in core cycles. ``loughrea_brc``: bits 6:0, 0 to 64, 65 to 127 taken as 64, bits 15:7 read 0 (a write of 0x0080 stores 0, one of 0x00FF stores 0x7F). ``loughrea_brc_d128``: bits 7:0, 0 to 128, 129 to 255 taken as 128, bits 15:8 read 0
   * - 0x00A to 0x011
     - ``B_STEP_INT`` to ``B_DELAY``
     - RW
     - 3, 0x47AE, 0x147A, 25, 22, 0, 0, 0
     - the same fields for band B, in the same order
   * - 0x012
     - ``NCO_STEP_HI``
     - RW
     - 0
     - bits 9:0, NCO step per core cycle, bits 25:16
   * - 0x013
     - ``NCO_STEP_LO``
     - RW
     - 0
     - bits 15:0, NCO step per core cycle, bits 15:0
   * - 0x014
     - ``GAIN``
     - RW
     - 2048
     - bits 11:0, upper-band gain, 2048 is unity
   * - 0x015
     - ``TB_PERIOD``
     - RW
     - 100
     - bits 9:0, timebase period in core cycles, 2 or more
   * - 0x016
     - ``TB_RELEASE``
     - RW
     - 50
     - bits 9:0, release point, below ``TB_PERIOD``
   * - 0x017
     - ``NCO_MOD_M``
     - RW
     - 25
     - bits 7:0, NCO residue modulus
   * - 0x018
     - ``NCO_MOD_K``
     - RW
     - 0
     - bits 7:0, NCO carries per modulus period
   * - 0x019
     - ``NCO_PHASE``
     - RW
     - 0
     - bits 15:0, NCO start phase, bits 23:8
   * - 0x020
     - ``STATUS``
     - RO
     - 0
     - see below
   * - 0x021
     - ``ARM_COUNT_A``
     - RO
     - 0
     - bits 9:0, timebase count when band A last armed. A core reset sets ``ARM_COUNT_x``, ``FILL_x`` and ``MARKER_SKEW_B`` to 0.
   * - 0x022
     - ``ARM_COUNT_B``
     - RO
     - 0
     - the same for band B
   * - 0x023
     - ``FILL_A``
     - RO
     - 0
     - bits 5:0, words written and not yet read in band A's buffer
   * - 0x024
     - ``FILL_B``
     - RO
     - 0
     - the same for band B
   * - 0x025
     - ``MARKER_SKEW_B``
     - RO
     - 0
     - bits 7:0, at the crossover input, the number of cycles from the latest band A marker to band B's marker, modulo 256 (0 when both come in one cycle); latched at each band B marker. Band A marks one word in each timebase period, so the value gives the skew modulo ``TB_PERIOD`` (100 or 110 cycles): a skew of a whole period or more, which only ``loughrea_brc_d128``'s delays can correct, reads as its remainder and must be known from the system
   * - 0x400 to 0x5FF
     - ``SNAP_A``
     - RO
     -
     - snapshot of band A; bits 8:2 of the address select the word, bits 1:0 the sample
   * - 0x600 to 0x7FF
     - ``SNAP_B``
     - RO
     -
     - snapshot of band B after mixing
   * - 0x800 to 0x9FF
     - ``SNAP_MERGED``
     - RO
     -
     - snapshot of the merged sum

``STATUS`` bits. The sticky flags of the core (bits 4 to 11 and 13) are cleared by a core reset and by every configuration load. Where the event that sets a flag and a load's clear come in the same core cycle, ``ARM_NEAR_x`` and ``OUT_CLIP`` are set, so that the event is not lost, and ``OVERFLOW_x``, ``UNDERFLOW_x`` and ``OVERRANGE_x`` are cleared. ``OUT_CLIP`` is set only by a word with ``out_valid`` = 1. In a cycle with no valid word the filter history can still hold a large sum, which sets nothing. The merge limits a word in its rounding stage, so the flag is set on the ``core_clk`` edge before the one that puts the limited word on ``out_data``, and a load's clear on that earlier edge is the one that meets the clip. Words that were already in the pipeline when a load took effect were computed with the old settings and can set ``OUT_CLIP`` again after the load has cleared it. Software that lowers the gain and clears the flag with the same load must wait 1 us after ``APPLY_ACK`` rises before a read of ``OUT_CLIP`` tells about the new settings.

.. list-table::
   :header-rows: 1

   * - bit
     - name
     - meaning
   * - 0
     - ``APPLY_ACK``
     - the core's acknowledge of ``APPLY_REQ``
   * - 1
     - ``SNAP_DONE``
     - the snapshot requested by ``SNAP_REQ`` is complete
   * - 2, 3
     - ``RUNNING_A``, ``RUNNING_B``
     - the band's read side is started
   * - 4, 5
     - ``OVERFLOW_A``, ``OVERFLOW_B``
     - sticky: the writer came within one word of the reader's unread data (a fill of 31 words as the core sees it, up to about two words behind the pins), judged from the band's arming on. A band that reaches that fill while it waits for its release point sets it, which shows a release point that is too late. Releases before 3.4 of ``loughrea_brc`` and releases 4.0 and 4.1 of ``loughrea_brc_d128`` judge it only once the band runs, so a band that waited 48 words or more can start on overwritten words with neither flag set.
   * - 6, 7
     - ``UNDERFLOW_A``, ``UNDERFLOW_B``
     - sticky: the reader read a word whose lap bit showed it was not yet written
   * - 8, 9
     - ``OVERRANGE_A``, ``OVERRANGE_B``
     - sticky: an overrange bit was set in a word that was read
   * - 10, 11
     - ``ARM_NEAR_A``, ``ARM_NEAR_B``
     - sticky: the band armed within 3 counts of the release point
   * - 12
     - ``OUT_VALID``
     - ``out_valid`` level
   * - 13
     - ``OUT_CLIP``
     - sticky, from release 1.1 (reads 0 in release 1.0): sat12 limited at least one of the four samples of a valid output word, that is floor((S(n) + 65536) / 131072) was outside -2048 to 2047
   * - 14
     - ``WRITE_DROPPED``
     - sticky, ring domain, from release 3.2 (reads 0 before): a write to a configuration field was dropped because it came inside the load window (see Configuration and apply)

Single-bit status levels cross from the core domain through level synchronizers, so a flag that is changing can be read one update late. A read samples the register when byte 1 of its packet arrives, and sees a core flag as it stood two to three ``ring_clk`` edges earlier. The synchronizers have no reset and keep sampling through a ring reset, so the first read after a ring reset already returns the core's flags, and a ring reset alone leaves every core flag as it was. A core reset clears the core's sticky flags on its first ``core_clk`` edge, so while ``core_clk`` runs, a read whose byte 1 arrives three or more ``ring_clk`` cycles after ``rst_core_n`` falls returns them as 0. The multi-bit values (``ARM_COUNT_x``, ``FILL_x``, ``MARKER_SKEW_B``) are copied by the core into a holding register on a synchronized request from the ring domain, which takes them only after the core's synchronized acknowledge and then starts the next request. The loop repeats every six ring cycles, so a read returns a coherent value that was true at most about 90 ns earlier. After a ring reset ``ARM_COUNT_x``, ``FILL_x`` and ``MARKER_SKEW_B`` read 0 until the loop's first copy. A read whose byte 1 arrives on the 8th ``ring_clk`` edge after ``rst_ring_n`` rises, or later, returns the core's values.

Configuration and apply
~~~~~~~~~~~~~~~~~~~~~~~

The core works from its own copy of the configuration. It loads the copy from the ring registers in two cases:

- on a rising ``APPLY_REQ``, seen through its synchronizer. ``APPLY_ACK`` then follows ``APPLY_REQ`` through synchronizers both ways, as a four-phase handshake: software writes the fields, sets ``APPLY_REQ``, waits for ``APPLY_ACK`` = 1, clears ``APPLY_REQ`` and waits for ``APPLY_ACK`` = 0. Fields must not change between setting ``APPLY_REQ`` and seeing ``APPLY_ACK``.
- once, unconditionally, on the third cycle after a core reset ends.

A ring reset returns the ring registers to their reset values without a load, so the core keeps running on its copy. A load clears the core's sticky status flags.

From release 3.2 the block holds the fields still itself. A write to a configuration field (0x002 to 0x019) stores nothing when it comes inside the load window, that is when ``APPLY_REQ`` is 1 and the synchronized ``APPLY_ACK`` is still 0. Edges are counted as elsewhere in this note: a byte arrives on the ``ring_clk`` edge that samples it from ``ring_in_data``, and a write whose byte 3 arrives on edge n changes the register on edge n + 1. The window is judged between those two edges, on the register state that a read samples when its byte 1 arrives: a write is dropped exactly when a read of ``STATUS`` whose byte 1 arrived on the same edge as the write's byte 3 would return ``APPLY_ACK`` = 0 while ``CONTROL`` holds ``APPLY_REQ`` = 1. A dropped write sets ``WRITE_DROPPED`` (``STATUS`` bit 14) on edge n + 1, where the write would have stored, so a read in the next packet returns it. The packet is forwarded as any other write. Writes to ``CONTROL`` are never dropped, and a write to any other address is not a dropped write, even inside the window.

``WRITE_DROPPED`` lives in the ring domain. It is cleared by a ring reset and by a write to ``CONTROL`` with bit 2 set, on the edge on which that write stores. A core reset and a configuration load leave it as it is. A clear and a dropped write can never meet on one edge, because each is the store of its own packet.

The window covers every core cycle in which a request can be copying the fields. If the ``CONTROL`` write that sets ``APPLY_REQ`` has its byte 3 on edge m, ``APPLY_REQ`` reads 1 from edge m + 1. The core loads its copy about three ``core_clk`` cycles later and raises its acknowledge, which the ring's synchronizer samples on edge m + 2, so ``APPLY_ACK`` reads 1 from edge m + 3 while ``core_clk`` runs at either operating point. After a ``CONTROL`` write that clears ``APPLY_REQ`` with its byte 3 on edge m, ``APPLY_ACK`` reads 0 from edge m + 3. A packet that follows back to back has its byte 3 on edge m + 4, so in normal operation no write is dropped. The window matters when the core does not answer at once:

- During a core reset with ``APPLY_REQ`` = 1 and ``core_clk`` running, ``APPLY_ACK`` reads 0 one to two ``ring_clk`` cycles after ``rst_core_n`` falls and reads 1 again one to two ``ring_clk`` cycles after the reset ends, when the core's reset load (which takes the pending request with it) is done. Field writes in between are dropped and flagged. The window covers the reset load only if ``rst_core_n`` stays low for at least three ``ring_clk`` cycles (30 ns), so that the ring sees the acknowledge fall before the load. A shorter core reset can load a field that a write is changing, or load before the write and leave it out of the copy, while ``APPLY_ACK`` reads 1 and no flag is set.
- While ``core_clk`` is stopped, or so slow that the core answers later than the next packet, with ``APPLY_REQ`` = 1 and ``APPLY_ACK`` = 0.
- A ring reset clears ``APPLY_REQ`` and closes the window. The first write after the ring reset ends is stored. A ring reset returns the fields to their reset values, so a load that a slow core has still to make after a ring reset takes the reset values, or a mix of old and reset values bit by bit.

What the window does not cover, and what software must still do:

- The core's unconditional load on the third cycle after a core reset ends takes the fields as they stand, bit by bit through the synchronizers. With ``APPLY_REQ`` = 0 no window is open around it, and a field that a write is changing can be loaded torn (some bits old, some new). Software must not write fields while a core reset can be ending, or must apply them again after it.
- The window opens only if ``APPLY_ACK`` reads 0 when ``APPLY_REQ`` is set. Software sets ``APPLY_REQ`` only after it has read ``APPLY_ACK`` = 0, also after a ring reset, because the acknowledge's synchronizer has no reset and can still show an earlier request's acknowledge. A request set under such an old acknowledge can be lost altogether: a core that never saw the earlier request fall sees no rising edge and loads nothing.
- Clearing ``APPLY_REQ`` before ``APPLY_ACK`` = 1 closes the window at once. Software waits for ``APPLY_ACK`` = 1 before it clears the request, as before.
- Software that sees ``WRITE_DROPPED`` = 1 does not know which writes were dropped. It waits for ``APPLY_ACK`` = 1, clears ``APPLY_REQ`` and the flag with one ``CONTROL`` write (bit 0 = 0, bit 2 = 1), waits for ``APPLY_ACK`` = 0, writes the fields again and applies them with a new request.

Snapshot
~~~~~~~~

Software sets ``SNAP_REQ``. On the first word after that which carries band A's marker at the crossover input, the core writes 128 consecutive words of band A (after alignment, 15-bit values sign-extended to 16) and band B (after mixing, 16-bit) into ``SNAP_A`` and ``SNAP_B``. ``SNAP_MERGED`` holds 128 words of sat16(floor(S(n) / 32768)), starting with the merge's word of that same marked cycle, so the three snapshots cover the same 128 cycles. When all three are written, ``SNAP_DONE`` rises. Software reads the snapshot only while ``SNAP_DONE`` is 1, and clears ``SNAP_REQ``, upon which ``SNAP_DONE`` falls. An invalid word is captured as zero. A core reset ends a capture and clears ``SNAP_DONE``. With ``SNAP_REQ`` still 1 the core captures again from the first marked band A word after the reset.

Resets of one domain
--------------------

.. list-table::
   :header-rows: 1

   * - reset
     - effect
   * - ``rst_a_n`` (or ``rst_b_n``)
     - the band's writes stop and its running level falls, which stops its read side. While ``fclk_x`` runs, the band's first missing word is on ``out_*`` after the 16th to 19th ``core_clk`` edge after ``rst_x_n`` falls. The band restarts at the first marked word after the reset ends and starts reading at the next release point. The other band and the output keep running, and the stopped band adds zero. While ``fclk_x`` is stopped, its running level cannot fall, so the band keeps running. Its read side passes the writer (``UNDERFLOW_x``) and its words stay valid until ``fclk_x`` runs again, or until a core reset stops it. Before ``fclk_x`` has first run, ``FILL_x`` is undefined and the band can start one marked word later than the reset rule gives.
   * - ``rst_core_n``
     - ``out_valid`` falls and both receivers stop; they restart on the next marked word after the reset ends, so the reader never meets a writer in the middle of a lap. The configuration copy is reloaded on the third cycle after the reset ends. While ``core_clk`` is stopped, ``APPLY_ACK``, the status flags and ``out_*`` keep their values until its first edge, and the load window does not open.
   * - ``rst_ring_n``
     - the ring is silent and the registers return to their reset values, ``WRITE_DROPPED`` included. The core keeps its copy and keeps running. After power-up the registers hold their power-up values until ``ring_clk`` has run with the reset applied, and a core reset's load takes them, so ``ring_clk`` must run before ``rst_core_n`` ends, or the core must be reset again once it runs. A load before the first ``ring_clk`` edge after ``rst_ring_n`` falls takes the values from before the reset.

Requests that can meet
----------------------

- A ring write and the core's load of the same field: from release 3.2 a write inside the load window is dropped and flagged, so a request's load that follows the handshake never meets a write. The load on the third cycle after a core reset, a request set while ``APPLY_ACK`` still reads 1 and a core reset shorter than three ``ring_clk`` cycles are not covered: the load then takes each bit's old or new value (see Configuration and apply).
- A ring read of ``SNAP_x`` while a capture writes it: the value is undefined. Reads are allowed only while ``SNAP_DONE`` is 1, when no capture runs.
- A ring read of a status register on the cycle its synchronized value changes returns the old or the new value; the order is free.
- A sticky flag's event and a configuration load's clear in the same core cycle: ``ARM_NEAR_x`` and ``OUT_CLIP`` are set, ``OVERFLOW_x``, ``UNDERFLOW_x`` and ``OVERRANGE_x`` are cleared.
- Elastic-buffer write and read of the same address in one core cycle cannot happen in normal operation, because a started band reads only words that the lap bit shows as written; if it does before an overflow, ``UNDERFLOW_x`` is set.
- A packet addressed to this block with the taken bit already set is served as any other, and the bit stays set.
