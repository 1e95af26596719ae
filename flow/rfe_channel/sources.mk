# ---------------------------------------------------------------------------
# sources.mk  RTL files of the rfe_channel partition
# ---------------------------------------------------------------------------

CHANNEL_RTL = $(addprefix $(PROJECT_ROOT)/rtl/, \
                rfe_pkg.sv \
                rfe_sync.sv \
                rfe_clock_gate.sv \
                rfe_fft_twiddle_rom.sv \
                rfe_fft_twiddle_mult.sv \
                rfe_fft_bf2i_ram.sv \
                rfe_fft_bf2i.sv \
                rfe_fft_bf2ii.sv \
                rfe_delay_ram.sv \
                rfe_fft_engine.sv \
                rfe_window.sv \
                rfe_output_scale.sv \
                rfe_range_pack.sv \
                rfe_ct_bank.sv \
                rfe_ct_buffer.sv \
                rfe_magnitude.sv \
                rfe_reorder.sv \
                rfe_ring_node.sv \
                rfe_channel_regs.sv \
                rfe_channel.sv)
