Word-length budget
==================

The word lengths of the datapath were chosen by running the bit-exact model (``model/brc_model.py``) against a floating-point copy of the same chain that has no rounding at all (``model/error_budget.py``, about 3 s). The input is quantized to 10 bits in both, so the reference is the best that a 10-bit ADC allows. Each source of rounding is also switched on alone to see its own cost. The gain and delay of the fixed-point output are fitted before the noise is measured.

Results
-------

Tones at -1 dBFS (the last row has one tone in each band at -7 dBFS). "Cost" is the loss of SNR of the whole fixed-point chain against the 10-bit reference. The ``mu10``, ``table`` and ``output`` columns are the cost of the 10-bit interpolation fraction, the 12-bit NCO phase into the cosine table and the 12-bit output port alone.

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
     - 63.4
     - 0.01
     -
     - 0.44
     - 0.61
     - 10.30
   * - 0.602
     -
     -
     - 63.3
     - 0.36
     -
     - 0.45
     - 0.92
     - 10.25
   * - 1.104
     -
     -
     - 62.3
     - 0.65
     -
     - 0.47
     - 1.29
     - 10.20
   * -
     - 0.302
     - 1.2
     - 57.7
     - 0.15
     - 0.84
     - 1.63
     - 2.67
     - 11.02
   * -
     - 0.602
     - 1.2
     - 62.4
     - 0.39
     - 1.15
     - 1.65
     - 3.06
     - 10.93
   * -
     - 0.901
     - 1.1
     - 63.6
     - 0.78
     - 1.07
     - 1.84
     - 3.32
     - 10.98
   * - 0.602 (-7 dBFS)
     - 0.602 (-7 dBFS)
     - 1.2
     - 57.1
     - 0.10
     - 0.05
     - 0.38
     - 0.64
     - 10.13

The rows with an NCO frequency carry band B through the mixer. The static gain error of the chain is at most 0.0045 dB, which comes from unity gain being 2047/2048 of full scale and from the 683/1024 scale of the Farrow output.

Notes
-----

- The low band stays within about 1 dB of the 10-bit reference up to 0.6 GHz and costs 1.3 dB at 1.1 GHz, where the 10-bit fraction is the main cost. A 12-bit fraction would bring it under 0.1 dB, at the price of wider multipliers in eight Farrow units. We keep 10 bits, because the cubic Lagrange interpolator itself limits the SNR to 49 dB at 0.6 GHz and 35 dB at 1.1 GHz (the pre-oversampling argument of "A Configurable Sampling Rate Converter for All-Digital 4G Transmitters", Section III.C), far below what the word lengths cost.
- A 10-bit NCO phase into the cosine table cost 4.6 to 7 dB on the upper band, so the table takes 12 phase bits (1024 quarter-wave entries), which costs about 1 dB.
- The upper band pays 1.6 to 1.8 dB for the 12-bit output port, because only the part of its input noise above the crossover survives the high-pass while the output LSB is fixed. The port width is the specification's.
- The crossover low-pass is flat within 0.1 dB up to 0.96 GHz, 6 dB down at 1.5 GHz and 40 dB down from 2.04 GHz. Its complement mirrors it, and the two sum to a pure delay of 7 samples by construction, which the script checks on the integer taps.
