# Router settings

# Leave out the router's cures of crosstalk on resets, scan enables and block inputs. On the first top netlist they
# put a buffer in front of nearly every register (38,000 buffers, half again its cell area), and no sign-off limit
# asks for them.
set_signoff_parts -noise_cures 0
