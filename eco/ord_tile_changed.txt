# The read multiplexer gains LAST_DROP and LAST_DROP_SEQUENCE
u_tile_regs.response_data*
u_tile_regs.response_error*
