Oropesa-ISP interface specification
===================================

Registers
---------

The register port addresses 32-bit registers by byte address; ``cfg_addr[1:0]``
is ignored. An address not listed reads 0 and ignores writes.

====== ============= ====== =========== ==================================================
addr   name          access reset       content
====== ============= ====== =========== ==================================================
0x00   CTRL          RW     0           bit 0 ENABLE: frames start only while it is 1
0x04   STATUS        W1C/RO 0           bit 0 LINE_ERR, bit 1 FRAME_ERR, bit 2 NO_REF,
                                        bit 3 AXI_ERR (sticky, write 1 to clear);
                                        bit 8 REF_VALID (read only)
0x08   WIDTH         RW     1600        bits 10:0, rounded down to a multiple of 32 and
                                        clipped to 64..1600 when written
0x0C   HEIGHT        RW     1300        bits 10:0, rounded down to a multiple of 4 and
                                        clipped to 8..2044 when written
0x10   RAW_BASE      RW     0           byte address of the raw frame; bits 2:0 read 0
0x14   LUMA_BASE     RW     0           byte address of the binned luma; bits 2:0 read 0
0x18   COEF          RW     0           bits 7:0 kr, 15:8 kg, 23:16 kb, in 1/256
0x1C   FRAME_COUNT   RO     0           frames started since reset, wrapping
0x20   ID            RO     0x4F490100  block identifier
====== ============= ====== =========== ==================================================
