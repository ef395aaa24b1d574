# ==========================================================================
# crossings.toml  Clock-domain crossings and asynchronous inputs
# ==========================================================================

# clk_div2 and clk_div4 are gated clk_dsp pulses from the root clock gates,
# so their edges coincide with clk_dsp edges and every path among the three
# is timed.
related_clocks = [["clk_dsp", "clk_div2", "clk_div4"]]

# --------------------------------------------------------------------------
# Resets
# --------------------------------------------------------------------------
[[crossing]]
scheme = "reset"
from   = ["dsp_rst_n", "reg_rst_n"]
modes  = ["func"]
reason = "asynchronous reset pins; each enters only the first stage of its two-stage reset synchronizer (u_clocks.u_dsp_reset_sync on clk_dsp, u_adapt.u_regport.u_reset_sync on clk_reg)"

# --------------------------------------------------------------------------
# STATUS word into clk_reg
# --------------------------------------------------------------------------
[[crossing]]
scheme = "synchroniser"
from   = ["u_clocks.rst_div", "u_clocks.locked", "u_clocks.frame_error"]
to     = ["u_adapt.u_regport.u_status_sync.first_stage"]
reason = "STATUS bits 0 to 2 (divided domains in reset, locked, frame error) are independent level flags that change at most once per reset, so each goes through its own two-stage synchronizer and no bit is decoded together with another"

# --------------------------------------------------------------------------
# Register port: request into clk_div4, acknowledge back to clk_reg
# --------------------------------------------------------------------------
[[crossing]]
scheme = "synchroniser"
from   = ["u_adapt.u_regport.request"]
to     = ["u_adapt.u_regfile.u_request_sync.first_stage"]
reason = "four-phase request levels of the register port's two access pairs; the front end raises one only after the other has fallen, so the pair changes one bit at a time, and the clk_div4 side acts on its two-stage synchronized copy"

[[crossing]]
scheme = "synchroniser"
from   = ["u_adapt.u_regfile.acknowledge"]
to     = ["u_adapt.u_regport.u_ack_sync.first_stage"]
reason = "four-phase acknowledge levels of the clk_div4 side, one for each access pair; it raises one only after the other has fallen, so the pair changes one bit at a time, and the front end acts on its two-stage synchronized copy"

# --------------------------------------------------------------------------
# Register port: held words
# --------------------------------------------------------------------------
# Synthesis names the captured write flag and write data after their loads
# (residual_write, port_wdata).
[[crossing]]
scheme = "qualified"
from   = ["u_adapt.u_regport.held_address", "u_adapt.u_regport.held_write", "u_adapt.u_regport.held_wdata"]
to     = ["u_adapt.u_regfile.command_address", "u_adapt.u_regfile.residual_write", "u_adapt.u_regfile.port_wdata"]
reason = "address, write flag and write data are loaded before the request rises and held until the acknowledge returns; the clk_div4 side captures them once through u_command_gate, whose enable follows the synchronized request"

[[crossing]]
scheme = "qualified"
from   = ["u_adapt.u_regfile.read_data"]
to     = ["u_adapt.u_regport.reg_rdata"]
reason = "read data is loaded before the acknowledge rises and held until the request falls; the front end takes it through u_rdata_gate, whose enable follows the synchronized acknowledge"
