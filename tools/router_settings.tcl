# Router settings of laypnr's own, kept in the database for the later stages

# Repairs leave the nets into and over the slices without crosstalk buffering, which no limit of ours asks
# for. With it, the top's global-route repair added 11,185 buffers and took setup from -17 to -306 ps.
set_signoff_parts -noise_cures 0
