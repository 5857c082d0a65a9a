model-1: reference model against the first specification
=========================================================

``python3 model/btrx_model.py`` decoded single packets on one channel at carrier offsets from -75 to +75 kHz and at sample
timings from 0 to 0.875 us in steps of 0.125 us, with the receiver modelled exactly as the specification then said. Five
faults came out, each with a failing case, and each changed the specification (design review rows DR-11 to DR-15):

* the correlator's single decision from c_a + c_b missed sync words at 0.75 us timing (8 errors at 0 Hz);
* offset and timing over the whole packet followed the DPSK payload (a 3-DH5 at +20 kHz gave f = 91 against about 655);
* the DPSK phase at one end of a step lost 2-DH5 payloads at 0.125 us timing;
* seeds c and c xor 63 both pass the HEC, so a 2-DH5 was mapped at 3 Mb/s;
* the overfill case cuts every burst that needs a page, not only the last.

A second round, after those fixes, found that the plain mean of the header's steps is biased by its ones and zeros (up
to about 17 kHz), and the offset became the midpoint of the two step clusters. The third round leaves one fault open
(DR-16): at quarter-symbol timing with 20 kHz or more of offset, the clusters take the steps that straddle symbol edges,
and EDR payloads are lost.

==========  ====================================  ========================================
packet      error-free, first specification       error-free, this specification
==========  ====================================  ========================================
DH1, DH5    within 40 kHz except some timings     all timings to 60 kHz (last bit aside)
2-DH5       0.125 and 0.625 us only               all but 0.25 and 0.75 us, to 40 kHz
3-DH5       0.125 and 0.625 us only               0 and 0.5 us, up to 4 errors elsewhere
==========  ====================================  ========================================
