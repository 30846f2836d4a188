# Router settings of the low-power part

# End the repair's cures of nets that neighbours could throw: at release 1.3's top they were 4,563 buffers on
# nets into and over the engines, which no sign-off limit asks for
set_signoff_parts -noise_cures 0
