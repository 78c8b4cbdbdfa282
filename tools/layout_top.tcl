# Layout tool settings of the top

# Leave out the repairs against crosstalk over the tiles
# No limit asks for them, and on the global routes they added 34,000 buffers to the channels,
# which then overflowed.
set_signoff_parts -noise_cures 0
