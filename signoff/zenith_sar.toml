include = "signoff/zenith_sar.limits.toml"
design = "design.json"
patience = 4

[files]
synth = "build/flow/results/1_2_yosys.v"
odb = "build/flow/results/6_final.odb"
gds = "build/flow/results/6_final.gds"

# targets of release 1.1, the project's own: the same workload and corner as release 1.0, whose layout gave
# 55.6 mW, 818,683 um2 of cells and 47,063 placed cells
[[goal]]
figure = "power_mw"
max = 36.0
[[goal]]
figure = "cell_area_um2"
max = 760000
[[goal]]
figure = "placed_cells"
max = 41000

[[macro]]
name = "RM_IHPSG13_1P_512x64_c2_bm_bist"
[[macro]]
name = "RM_IHPSG13_1P_256x32_c2_bm_bist"
[[macro]]
name = "RM_IHPSG13_1P_64x64_c2_bm_bist"
[[macro]]
name = "RM_IHPSG13_2P_256x16_c2_bm_bist"

[[mode]]
name = "func"
sdc = ["flow/constraints/zenith_sar_func.sdc"]

[[mode]]
name = "shift"
sdc = ["flow/constraints/zenith_sar_shift.sdc"]

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in and stitched into chains after the floorplan"

# The specification gives the scan ports a budget in shift only. In func the flow still times scan_in at 30%
# of its chain's clock, so that every input has a delay; scan_en = 0 deselects those paths there.
[[timing.port]]
name = "scan_in*"
modes = ["func"]
input_pct = [0.0, 30.0]

# clock-domain crossings

[[crossing]]
scheme = "synchroniser"
from = ["u_rx_fifo.write_gray", "u_rx_fifo.read_gray", "u_tx_fifo.write_gray", "u_tx_fifo.read_gray",
        "u_rx_fifo.write_binary[3]", "u_rx_fifo.read_binary[3]"]
reason = "Gray pointers of the cell FIFO queues, counted in whole cells, each bit through its own sync_cell in the other clock; the top bit of a Gray count equals the top bit of its binary count, and synthesis keeps one flop of the rx FIFO's gated pointers for both"

[[crossing]]
scheme = "synchroniser"
from = ["u_ahb_registers.u_ahb_slave.request", "u_ahb_registers.u_register_file.acknowledge"]
reason = "request and acknowledge of the four-phase register handshake between fabric and core"

[[crossing]]
scheme = "qualified"
from = ["u_ahb_registers.u_ahb_slave.request_address", "u_ahb_registers.u_ahb_slave.request_write", "u_ahb_registers.u_ahb_slave.request_write_data"]
reason = "address, direction and write data of a register access, held in fabric while the request is high and loaded in core only when the synchronized request is first seen"

[[crossing]]
scheme = "qualified"
from = ["u_ahb_registers.u_register_file.read_data"]
reason = "read data of a register access, held in core while the acknowledge is high and loaded into ahb_hrdata only when the synchronized acknowledge is seen"

[[crossing]]
scheme = "synchroniser"
from = ["u_ahb_registers.u_register_file.core_ready"]
reason = "core register that is 0 in reset and 1 after the release, so that the AHB slave answers ERROR while the core is in reset without sampling the reset net"

[[crossing]]
scheme = "synchroniser"
from = ["u_ahb_registers.u_register_file.irq"]
reason = "interrupt level, IRQ_STATUS and IRQ_ENABLE combined in a core register, which drives ahb_irq from fabric"

[[crossing]]
scheme = "synchroniser"
from = ["u_utopia_rx_toggle.toggle", "u_utopia_tx_toggle.toggle", "u_netref_toggle.toggle"]
reason = "toggle flops of the clocks that may stop, sampled in core by the clock monitors"

[[crossing]]
scheme = "synchroniser"
from = ["u_utopia_rx_port.cell_active"]
reason = "cell-in-progress flag of the receive port, which tells the parser whether a flush lost a cell"

[[crossing]]
scheme = "synchroniser"
from = ["u_utopia_rx_reset.u_domain_sync.q", "u_utopia_tx_reset.u_domain_sync.q"]
reason = "release of a UTOPIA domain from reset, which clears the flush flag in core once it has crossed"

# shift holds every reset port at 1 and scan_mode forces the synchronized resets and holds inactive, so the
# reset entries apply to func alone
[[crossing]]
scheme = "reset"
modes = ["func"]
from = ["rst_core_n", "rst_fabric_n", "rst_utopia_rx_n", "rst_netref_n"]
reason = "reset ports, asserted asynchronously and released through a two-flop synchronizer in each domain that they reach"

[[crossing]]
scheme = "reset"
modes = ["func"]
from = ["rst_utopia_tx_n"]
to = ["u_utopia_tx_reset.u_port_reset.*", "u_utopia_tx_reset.u_domain_sync.*", "u_utopia_tx_monitor.u_port_reset_sync.*"]
reason = "utopia_tx reset port, asserted asynchronously and released through a two-flop synchronizer in each domain that it reaches"

# the flush flag's synchronizer is cleared at the pin, so its output rises at any point of a core cycle
[[crossing]]
scheme = "reset"
modes = ["func"]
from = ["rst_utopia_tx_n"]
to = ["u_utopia_tx_reset.u_release_sync.*"]
stages = 3
reason = "tx flush flag, set at once by the utopia_tx reset port and cleared when the domain's release has crossed into core; core registers it once more and uses only that copy, so every core register sees it at one edge"

[[crossing]]
scheme = "reset"
modes = ["func"]
from = ["u_utopia_rx_monitor.held", "u_utopia_tx_monitor.held"]
reason = "clock-stop holds of the UTOPIA domains, asserted asynchronously from core and released through the domain's own synchronizer"

# structure

[[allow]]
what = "unread_input"
names = ["ahb_htrans[0]"]
reason = "a transfer starts on ahb_htrans[1] alone, because NONSEQ and SEQ are handled alike and IDLE and BUSY both get a zero-wait OKAY"
