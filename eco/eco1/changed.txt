# endpoints whose function release 1.1 changes, one group a line: name, then the reason.
# A group names registers (bits too) or a clock gate's wrapper; * stands for any text.
u_cfg.u_core_page_sync: new, the two-flop synchronizer of the core's tag page
u_cfg.u_core_valid_sync: new, the two-flop synchronizer of the core's tag valid bit
u_cfg.restore_pending: new, set when the core has lost the active page, cleared by any acknowledge
u_cfg.request_open: new, open from a request's start to its acknowledge
u_cfg.request_page: new, chosen at a request's start and held until the next: the inactive page for a swap, the active page for a restore
u_cfg.request_made: new, set by the first request after a reset of clk_cfg, sent as swap_valid
u_cfg.swap_pending: cleared by the acknowledge of a swap only, not of a restore
u_cfg.swap_req: raised by the open request, a swap's or a restore's
u_cfg.u_page_icg: enabled by the acknowledge of a swap only, so a restore keeps the active page
u_cfg.u_written_icg: enabled by the acknowledge of a swap only, not of a restore
u_cfg.written_bins: cleared by a page swap only, not by a restore
u_cfg.written_taps: cleared by a page swap only, not by a restore
u_cfg.cfg_rdata[3]: STATUS bit 3 reads restore pending, or a loss of the page that is seen and not yet taken up
u_cfg.cfg_rdata[4]: ID bit 4 reads revision 1
u_ctrl.cur_tag: the page from swap_page, the active one for a restore, and the valid bit from swap_valid
u_ctrl.g_tap_page[*].u_copy_icg: enabled by swap_page, which is the active page for a restore
u_ctrl.g_tap_page[*].taps: take swap_taps, the requested page's taps
u_oro.out_data: zero from the first edge of a reset, at which send may still be high
