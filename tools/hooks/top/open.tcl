# Router settings of the top

# Leave out the repair's buffering against crosstalk on slice inputs and on
# wires over the slices. No limit asks for it, and at global route it put
# 24,777 buffers into the band and took it from 19% to 78% utilization.
set_signoff_parts -noise_cures 0
