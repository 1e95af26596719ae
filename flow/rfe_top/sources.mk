# ---------------------------------------------------------------------------
# sources.mk  RTL files of the rfe_top level
# ---------------------------------------------------------------------------

# rfe_channel is read from its abstract, never from its RTL
TOP_RTL = $(addprefix $(PROJECT_ROOT)/rtl/, \
            rfe_pkg.sv \
            rfe_sync.sv \
            rfe_reset_sync.sv \
            rfe_clock_gate.sv \
            rfe_top.sv \
            rfe_reset_ctrl.sv \
            rfe_lane_front.sv \
            rfe_lane_fifo.sv \
            rfe_deskew.sv \
            rfe_top_regs.sv \
            rfe_ring_node.sv \
            rfe_window_table.sv \
            rfe_group_stage.sv \
            rfe_sequencer.sv \
            rfe_readout.sv \
            rfe_spine_cmd.sv \
            rfe_spine_mag.sv \
            rfe_band_decision.sv \
            rfe_out_fifo.sv \
            rfe_east_port.sv)
