Operation of a partition
========================

Sampling
--------

An integration starts when the sequencer is started (``CTRL.start`` or
``CTRL.run``) and the partition is idle. The sampler then waits for a valid
vector with ``vec_sof`` high and takes it as sample 0, which is partition
channel 0. From there it counts valid vectors and takes every ``S``-th, where
``S = ceil(112 / L) + 1`` for ``L = CORR_LANES`` (29 at four lanes, 39 at three,
57 at two). Sample ``n`` is therefore the valid vector ``n * S`` after the one
with ``vec_sof``, and it carries partition channel ``(n * S) mod 64``. The
sampler does not look at ``vec_sof`` again until the next integration starts.

An integration is ``64 R`` samples, so every channel is taken ``R`` times and
every subband ``4 R`` times. Subband ``s`` holds partition channels ``4s`` to
``4s + 3``. ``STEP_CYCLES`` holds the number of clock cycles between the last
two samples, which is ``S`` while ``vec_valid`` stays high.

Correlator
----------

For each sample the correlator forms, for each of the 28 cross pairs ``(p, q)``
with ``p < q`` and for each polarization pair, the product given in the
solver numerics, and adds it into accumulator SRAM ``i`` (0 XX, 1 XY, 2 YX,
3 YY) at address ``28 s + pair``, where
``pair = p (15 - p) / 2 + (q - p - 1)``. A word holds its real part in
``[31:16]`` and its imaginary part in ``[15:0]``. Addresses 448 to 511 are
unused.

The correlator reads port B and writes port A. Lane ``i`` serves product ``i``
at four lanes. With fewer lanes each lane serves several SRAMs in turn. All 112
products of a sample are written before the next sample is taken.

A 16-bit mask of written subbands is cleared when an integration starts. The
first sample of a subband writes its products alone, and its bit is set after
the last pair of that sample, so later samples add to the stored words. The
SRAMs are never cleared separately.

Solve
-----

When the last product of the integration is written, the solver runs on
subbands 0 to 15 in order, as given in the solver numerics. A subband's
weights are sent as soon as its checks pass. The solver waits while the weight
queue is full. The solve ends after subband 15, and the partition returns to
idle once every weight beat has been sent. ``INTEGRATIONS`` then counts up,
and with ``CTRL.run`` set the next integration starts at once.

Jones store
-----------

The Jones SRAM holds ``J`` of subband ``s`` and element ``e`` at addresses
``16 s + 2 e`` (``J[0][0]`` in ``[63:32]``, ``J[0][1]`` in ``[31:0]``) and
``16 s + 2 e + 1`` (``J[1][0]``, ``J[1][1]``), each entry as real part in the
upper and imaginary part in the lower 16 bits.
