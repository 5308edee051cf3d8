# Settings of the 133 MHz grade
# The grade takes the defaults of the Makefile and flow/backend.mk as they are: release
# 1.3's settings.
