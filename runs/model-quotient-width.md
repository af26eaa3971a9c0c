# Calibration quotient width

Command: `python3 -m model.experiments.quotient_width` (part of `make model-results`).
Output in `build/model-line/quotient_width.txt`.

Commit: cb09d7a. The figures below were produced by `make model-results` on that tree.

## 1 Run

The 35 loops of the loop-length run were averaged once each (n = 6, 1 LSB
rms of noise) and the same sums were calibrated with `GAMMA_FRAC` from 8 to
20 bits, with Gamma saturated to the 18 bits of the Gamma record. For the
reflectogram, Gamma was brought to 16 fraction bits (shifted left, or
rounded right as in specification Section 6), so that the window, the
transform, the thresholds and the tables are the same for every width. The
errors are taken against the same quotient in double precision from the
same sums, so they hold the quotient's own error and nothing else. The
loop length uses the event search of specification Section 11.3 and the rule of
Section 13.4.

## 2 Results

        frac  Gamma rms err    reflect. rms   saturated  length ok  misses
           8       -50.0 dB       10.99 LSB           0      26/35  #6 #15 #27 #28 #29 #30 #31 #32 #34
          10       -61.9 dB        2.93 LSB           0      28/35  #6 #27 #28 #29 #30 #31 #32
          11       -68.0 dB        1.85 LSB           0      29/35  #27 #28 #29 #30 #31 #32
          12       -74.0 dB        1.54 LSB           0      29/35  #27 #28 #29 #30 #31 #32
          14       -85.9 dB        1.49 LSB           0      29/35  #27 #28 #29 #30 #31 #32
          16       -96.6 dB        1.50 LSB           0      29/35  #27 #28 #29 #30 #31 #32
          17      -100.0 dB        1.51 LSB           0      28/35  #6 #27 #28 #29 #30 #31 #32
          18       -32.6 dB      120.01 LSB         547      25/35  #2 #8 #17 #24 #27 #28 #29 #30 #31 #32
          20       -20.7 dB      469.41 LSB       23106       4/35  #1 #2 #3 ...
    run time 54 s

The Gamma error falls by 6 dB per bit up to 17 bits. From 12 bits the
reflectogram error stays at 1.5 LSB rms, which is the transform's own
rounding, and the loop length no longer changes apart from the 3 km loop
of 0.4 mm cable (#6), which lies at the edge of detection. At 17 bits the
18-bit field holds only plus or minus one, and from 18 bits it clips real
reflections (547 saturated tones at 18 bits).

## 3 Recommendation

`GAMMA_FRAC` = 16 stays. It lies four bits above the point where the
quotient stops adding to the reflectogram error, and the field still
holds reflections up to plus or minus two, which noise on a nearly total
reflection can reach.

| GAMMA_FRAC | Gamma error | Reflectogram error | Loops within the limit |
|------------|-------------|--------------------|------------------------|
| 8          | -50.0 dB    | 11.0 LSB           | 26 of 35               |
| 16         | -96.6 dB    | 1.5 LSB            | 29 of 35               |

## 4 Not done or unchecked

Only one noise level, one seed per loop and n = 6 were run. The divider
wrapper and the RTL quotient were not exercised here, only the model's
integer formula.
