Kernel rows by density and reduced-gradient bands
=================================================

The kernel used to choose its table row from the exponents alone,
rs = clamp(Eρ - 112, 0, 15) and ts = clamp(Et - 125, 0, 4), and ran each
cubic over the fraction of ρ's mantissa. Two cases showed the layout to be
wrong for a molecule. At ρ = 100, found near every carbon nucleus, the point
took rs = 15 with u = 0.5625, so the cubic returned the value for
ρ = 1.5625 and an exchange energy density that goes as ρ^(1/3) came out four
times too small. Every reduced gradient s above 0.32 fell into the last t
interval, so the table lost the gradient dependence at almost every point.

Change (merged at ``a7b8480``, operand reads at ``7cad4cc``). Each function
now reads two rows, a gradient row chosen from the exponent and leading
mantissa bits of t and a density row chosen the same way from ρ, and returns
P = fma(scale, G(u_t), H(u_ρ)) with the uniform-gas scale ρ^(1/3) for ε and vρ
and ρ^(-4/3) for vσ. Two band registers set where the bands start, their
width (a quarter, a half or a whole octave) and their count. At reset the
gradient part has a linear band below t = 1/4 and half octaves up to 2^16
(s from 0.081 to 41), and the density part a linear band below 2^-20 and
octaves up to 2^10. THRESHOLD now resets to 2^-47, where the scale stays
finite. The plan was reviewed before its RTL (design review, K1 to K8), and
the two-row form answers K3 and K4.

Accuracy of PBE exchange through the bit-exact model, ρ from 1e-6 to 640 and
s from 0.1 to 5, largest relative error (``python3 tests/test_model.py fit``
at ``7cad4cc``, 26 s):

.. code-block:: text

   intervals, s 0.1 to 5: epsilon 2.361e+00, v_rho 2.299e+00, v_sigma 2.026e+05
   exchange, s 0.1 to 5:  epsilon 1.985e-05, v_rho 2.383e-05, v_sigma 4.737e-04
   exchange, s 5 to 30:   epsilon 1.770e-05, v_rho 2.569e-05, v_sigma 9.759e-04

.. list-table::
   :header-rows: 1

   * - Output
     - Exponent intervals
     - Bands and scale
     - Limit asserted by the model test
   * - ε
     - 2.36
     - 2.0e-5
     - 2.5e-5
   * - vρ
     - 2.30
     - 2.4e-5
     - 3.0e-5
   * - vσ
     - 2.0e5
     - 4.7e-4
     - 5.0e-4

The gradient correction of a correlation functional is not a product of a
function of ρ and one of t, so it is fitted into the gradient rows at
ρ = 0.1. With PW92 and PBE correlation added, the largest error relative to
the sum of the magnitudes of εx and εc is 0.28 for ρ from 1e-6 to 1e-3, 0.11 from 1e-3 to 0.1 and 0.088
above, and vσ reaches 0.57. This is a limit of the table layout and is
stated in the specification.

Cost. Synthesis went from 98,586 to 99,580 cells (24,211.5 to 24,360.6 um2
at ``f108cd2`` and ``7cad4cc``), and its layout estimate met the clock with
1 ps to spare, the latest path lying in a lane's FMA as before. The kernel's
longest run is 133 cycles a point (143 before), because the band steps
replaced the old segment step and the step order was rearranged; a point
below θ takes 96 (kernel unit testbench, 256 points).

Not run on this change: the coverage and mutant counts of sign-off, which the
whole run gives.
