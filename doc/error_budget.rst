Word-length budget
==================

The word lengths of the datapath were chosen by running the bit-exact model (``model/brc_model.py``) against a floating-point copy of the same chain that has no rounding at all (``model/error_budget.py``, about 3 s). The input is quantized to 10 bits in both, so the reference is the best that a 10-bit ADC allows. Each source of rounding is also switched on alone to see its own cost. The gain and delay of the fixed-point output are fitted before the noise is measured.

Results
-------

Tones at -1 dBFS (the last row has one tone in each band at -7 dBFS), with the 11-tap crossover. "Cost" is the loss of SNR of the whole fixed-point chain against the 10-bit reference. The ``mu10``, ``table`` and ``output`` columns are the cost of the 10-bit interpolation fraction, the 12-bit NCO phase into the cosine table and the 12-bit output port alone.

.. list-table::
   :header-rows: 1

   * - band A (GHz)
     - band B (GHz)
     - NCO (GHz)
     - reference SNR (dB)
     - mu10
     - table
     - output
     - cost (dB)
     - ENOB
   * - 0.103
     -
     -
     - 63.6
     - 0.01
     -
     - 0.48
     - 0.64
     - 10.32
   * - 0.602
     -
     -
     - 63.5
     - 0.34
     -
     - 0.48
     - 0.88
     - 10.28
   * - 1.104
     -
     -
     - 61.7
     - 0.69
     -
     - 0.41
     - 1.37
     - 10.22
   * - 
     - 0.302
     - 1.2
     - 58.1
     - 0.15
     - 0.82
     - 1.69
     - 2.77
     - 11.05
   * - 
     - 0.602
     - 1.2
     - 61.8
     - 0.40
     - 1.13
     - 1.77
     - 3.14
     - 10.96
   * - 
     - 0.901
     - 1.1
     - 63.3
     - 0.78
     - 1.12
     - 1.94
     - 3.44
     - 11.01
   * - 0.602 (-7 dBFS)
     - 0.602 (-7 dBFS)
     - 1.2
     - 57.2
     - 0.09
     - 0.05
     - 0.39
     - 0.73
     - 10.15

The rows with an NCO frequency carry band B through the mixer. The static gain error of the chain is at most 0.0045 dB, which comes from unity gain being 2047/2048 of full scale and from the 683/1024 scale of the Farrow output.

Notes
-----

- The low band stays within about 1 dB of the 10-bit reference up to 0.6 GHz and costs 1.4 dB at 1.1 GHz, where the 10-bit fraction is the main cost. A 12-bit fraction would bring it under 0.1 dB, at the price of wider multipliers in eight Farrow units. We keep 10 bits, because the cubic Lagrange interpolator itself limits the SNR to 50 dB at 0.6 GHz and 33 dB at 1.1 GHz (the pre-oversampling argument of "A Configurable Sampling Rate Converter for All-Digital 4G Transmitters", Section III.C), far below what the word lengths cost.
- A 10-bit NCO phase into the cosine table cost 4.6 to 7 dB on the upper band, so the table takes 12 phase bits (1024 quarter-wave entries), which costs about 1 dB.
- The upper band pays 1.7 to 1.9 dB for the 12-bit output port, because only the part of its input noise above the crossover survives the high-pass while the output LSB is fixed. The port width is the specification's.
- The crossover has 11 taps, the shortest length the specification accepts, because the design is over its planned size (see the plan's size section). Its low-pass is flat within 0.1 dB up to 0.76 GHz, 6 dB down at 1.5 GHz, 22 dB down at 2.0 GHz and 40 dB down from 2.24 GHz, against 35 dB at 2.0 GHz and 40 dB from 2.04 GHz with 15 taps. Its complement mirrors it, and the two sum to a pure delay of 5 samples by construction, which the script checks on the integer taps. The end taps of the 11-tap filter round to zero, so it costs no more than nine taps.
