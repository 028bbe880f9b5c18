# Claytonia-DDC timing constants

# Measured on the RTL at integration (frame_sequencer start edges and unit latencies)
SPLIT_START = 150
L_OUT = 244

# Sticky status timing, as the edge at which the sticky bit first holds the event
# offset_clamped: pulse registered with o (E3), sticky one edge later
OFFSET_CLAMPED_STICKY = 1
# out_saturated from the rotator: pulse registered at E9, sticky at the output edge X
ROTATOR_SAT_STICKY = 0

# Split and IFFT events, counted from the block's read start edge. A capture inside a window
# makes the status byte don't-care.
# fft_saturated: edge after read start + read cycle n. A bin word read with its flag set is held at +7,
# a saturation in X at +9.
FLAGGED_WORD_STICKY = 7
SPLIT_SAT_STICKY = 9
# out_saturated from the IFFT or the 10-bit conversion: the first butterfly's first output is held
# at +11, and a later event depends on the stage and position that saturates
IFFT_SAT_STICKY = (11, 82)
