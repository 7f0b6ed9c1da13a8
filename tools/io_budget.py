#!/usr/bin/env python3
"""I/O cell and pad delays of the RGMII and SDRAM pins of a routed nextpnr-ecp5 design, and the budgets they give."""
import argparse
import os
import re
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import check_crossings as common  # noqa: E402

common.TOOL = "I/O budget"
fail = common.fail

SPEC = "doc/specification.rst"
SDRAM_SYMBOLS = ("tAC", "tOH", "tIS", "tIH", "tHZ", "phase error", "trace", "trace skew")
RGMII_SYMBOLS = ("TsetupT", "TholdT", "TsetupR", "TholdR", "board skew", "receive delay")


def read_assumed(path, title, symbols):
    """The symbol and value columns of one list-table of the specification."""
    try:
        with open(path) as handle:
            text = handle.read()
    except OSError as error:
        fail(f"specification {path}: {error}")
    match = re.search(r"^\.\. list-table:: " + re.escape(title) + r"\n(.*?)(?=\n\S|\Z)", text, re.S | re.M)
    if not match:
        fail(f"{path} has no list-table '{title}'")
    rows = re.split(r"\n   \* - ", "\n" + match.group(1).split("\n   * - ", 1)[1])
    values = {}
    for row in rows:
        if not row.strip():
            continue
        cells = [" ".join(cell.split()) for cell in re.split(r"\n     - ", row)]
        if len(cells) != 4:
            fail(f"{path}: a row of '{title}' has {len(cells)} columns, not 4: {cells}")
        if cells[1] == "symbol":
            continue
        number = re.fullmatch(r"(-?\d+(?:\.\d+)?) ns", cells[2])
        if not number:
            fail(f"{path}: '{title}' value {cells[2]!r} of {cells[1]} is not a time in ns")
        if cells[1] in values:
            fail(f"{path}: '{title}' gives {cells[1]} twice")
        values[cells[1]] = float(number.group(1))
    missing = [symbol for symbol in symbols if symbol not in values]
    if missing:
        fail(f"{path}: '{title}' lacks {', '.join(missing)}")
    return values


def pll_clocks(netlist, main, shifted):
    """Period of a PLL's CLKOP, the lag of its CLKOS and the phase step, in ns, from the routed PLL."""
    for name, cell in netlist.cells.items():
        if cell["type"] != "EHXPLLL":
            continue
        # an output may reach its clock net through a DCCA of the design
        outputs = {port: netlist.clock_names(netlist.bit(name, port)) for port in ("CLKOP", "CLKOS")
                   if netlist.bit(name, port) is not None}
        if main not in outputs.get("CLKOP", ()) or shifted not in outputs.get("CLKOS", ()):
            continue
        parameters = cell.get("parameters", {})
        attributes = cell.get("attributes", {})

        def number(key):
            if key not in parameters:
                fail(f"PLL {name} has no {key}")
            return common.parameter_number(parameters[key])

        if parameters.get("FEEDBK_PATH") != "CLKOP":
            fail(f"PLL {name} does not take its feedback from CLKOP")
        try:
            reference = float(attributes["FREQUENCY_PIN_CLKI"])
        except (KeyError, ValueError):
            fail(f"PLL {name} has no input frequency")
        vco = reference / number("CLKI_DIV") * number("CLKFB_DIV") * number("CLKOP_DIV")
        if number("CLKOS_DIV") != number("CLKOP_DIV"):
            fail(f"PLL {name} divides CLKOP and CLKOS differently")
        steps = 8 * (number("CLKOS_CPHASE") - number("CLKOP_CPHASE")) + number("CLKOS_FPHASE") - number("CLKOP_FPHASE")
        step = 1000.0 / vco / 8
        period = 1000.0 / vco * number("CLKOP_DIV")
        print(f"PLL {name}: {main} on CLKOP, {period:.3f} ns, {shifted} on CLKOS, {steps * step:.4f} ns later")
        return period, steps * step, step
    fail(f"no PLL drives {main} on CLKOP and {shifted} on CLKOS")


class Pins:
    """The pad, I/O register and routing of every top-level pin."""

    def __init__(self, netlist, trellis, routes):
        self.netlist = netlist
        self.trellis = trellis
        self.routes = routes
        self.pins = {}
        for name, cell in netlist.cells.items():
            if cell["type"] != "TRELLIS_IO":
                continue
            pad = netlist.bit(name, "B")
            port = netlist.port_of_bit.get(pad)
            if port is None:
                fail(f"I/O buffer {name} reaches no top-level port")
            io_type = cell.get("attributes", {}).get("IO_TYPE")
            if not io_type:
                fail(f"{port} has no IO_TYPE")
            self.pins[port] = (name, io_type)

    def buffer(self, port):
        if port not in self.pins:
            fail(f"the routed design has no pin {port}")
        return self.pins[port]

    def pio(self, io_type, source, target):
        return self.trellis.path(f"PIO:IOTYPE={io_type}", source, target)

    def register(self, port, pin):
        """The I/O logic cell driving or driven by the buffer of port, and its mode."""
        name, _ = self.buffer(port)
        bit = self.netlist.bit(name, pin)
        if pin == "O":
            users = [user for user in self.netlist.users.get(bit, ()) if user[1] == "PADDI"]
            if len(users) != 1:
                fail(f"{port} is not captured by a register in its I/O cell")
            logic = users[0][0]
        else:
            driver = self.netlist.driver.get(bit)
            if driver is None or self.netlist.cells[driver[0]]["type"] not in ("IOLOGIC", "SIOLOGIC"):
                fail(f"{port} is not launched by a register in its I/O cell")
            logic = driver[0]
        mode = self.netlist.cells[logic].get("parameters", {}).get("MODE", "")
        return logic, mode, bit

    def input_path(self, port):
        """Pad to the I/O register's data input, and that register's setup and hold."""
        name, io_type = self.buffer(port)
        logic, mode, bit = self.register(port, "O")
        pad = self.pio(io_type, "PAD", "PADDI")
        route = self.routes.delay(bit, logic, "PADDI")
        if mode.startswith("IDDR"):
            setup, hold = self.trellis.setup_hold("IOLOGIC:MODE=IDDRX1F", "DI", "CLK")
        elif mode == "IREG_OREG":
            setup, hold = self.trellis.setup_hold("IOLOGIC:MODE=IREG", "DI", "CLK")
        else:
            fail(f"{port}: I/O logic mode {mode} not understood")
        return dict(pad=pad, route=route, setup=setup, hold=hold,
                    low=pad[0] + route[0], high=pad[1] + route[1])

    def output_path(self, port, pin="IOLDO"):
        """Clock of the I/O register to the pad, through the register, the link to the buffer and the buffer."""
        name, io_type = self.buffer(port)
        logic, mode, bit = self.register(port, pin)
        if pin == "IOLTO":
            cell = self.trellis.path("IOLOGIC:MODE=TSREG", "CLK", "IOLTO")
            pad = self.pio(io_type, "PADDT", "PAD")
        else:
            if mode.startswith("IDDR"):
                cell = self.trellis.path("IOLOGIC:MODE=ODDRX1F", "CLK", "IOLDO")
            elif mode == "IREG_OREG":
                cell = self.trellis.path("IOLOGIC:MODE=OREG", "CLK", "IOLDO")
            else:
                fail(f"{port}: I/O logic mode {mode} not understood")
            pad = self.pio(io_type, "PADDO", "PAD")
        route = self.routes.delay(bit, name, pin)
        # nextpnr counts 50 ps for each fixed pip between the I/O logic and the buffer
        return dict(cell=cell, route=route, pad=pad, low=cell[0] + route[0] + pad[0],
                    high=cell[1] + route[1] + pad[1])

    def clock_input(self, port):
        """Pad buffer of a clock pin, and the pips from it to the global buffer and on to the I/O registers."""
        name, io_type = self.buffer(port)
        bit = self.netlist.bit(name, "O")
        buffers = [cell for cell, pin in self.netlist.users.get(bit, ()) if pin == "CLKI"
                   and self.netlist.cells[cell]["type"] == "DCCA"]
        if len(buffers) != 1:
            fail(f"{port} does not reach exactly one global buffer")
        to_buffer = len(self.routes.tree_pips(bit))
        network = self.netlist.bit(buffers[0], "CLKO")
        if not self.netlist.routing.get(network, "").strip():
            fail(f"the global net of {port} has no routing")
        return dict(pad=self.pio(io_type, "PAD", "PADDI"), to_buffer=to_buffer, buffer=buffers[0])


def span(paths, key="low", other="high"):
    return min(path[key] for path in paths), max(path[other] for path in paths)


def same_everywhere(groups, what):
    values = {tuple(round(value, 3) for value in group) for group in groups.values()}
    if len(values) != 1:
        detail = ", ".join(f"{name} {group[0]:.3f} to {group[1]:.3f}" for name, group in sorted(groups.items()))
        print(f"note: {what} differs between instances: {detail}")
    low = min(group[0] for group in groups.values())
    high = max(group[1] for group in groups.values())
    return low, high


def rgmii(pins, assumed, pll):
    receive, transmit, clock_to_pad, clocks = {}, {}, {}, {}
    setups, holds = set(), set()
    for port in range(4):
        inputs = [pins.input_path(f"rgmii{port}_rx_data[{bit}]") for bit in range(4)]
        inputs.append(pins.input_path(f"rgmii{port}_rx_control"))
        receive[port] = span(inputs)
        setups |= {path["setup"] for path in inputs}
        holds |= {path["hold"] for path in inputs}
        outputs = [pins.output_path(f"rgmii{port}_tx_data[{bit}]") for bit in range(4)]
        outputs.append(pins.output_path(f"rgmii{port}_tx_control"))
        transmit[port] = span(outputs)
        clock_to_pad[port] = span([pins.output_path(f"rgmii{port}_tx_clock")])
        clocks[port] = pins.clock_input(f"rgmii{port}_rx_clock")
    if len(setups) != 1 or len(holds) != 1:
        fail("the receive registers differ in setup or hold")
    setup, hold = setups.pop(), holds.pop()
    data = same_everywhere(receive, "RXD and RX_CTL pad to register")
    launch = same_everywhere(transmit, "TXD and TX_CTL clock to pad")
    clock_out = same_everywhere(clock_to_pad, "TXC clock to pad")
    clock_pad = same_everywhere({port: value["pad"] for port, value in clocks.items()}, "RXC pad buffer")

    print("RGMII, FPGA figures (Trellis data, speed grade 8)")
    print(f"  RXD, RX_CTL pad to IDDRX1F data input      {data[0]:6.3f} to {data[1]:6.3f} ns")
    print(f"  IDDRX1F setup and hold                     {setup:6.3f} and {hold:6.3f} ns")
    print(f"  RXC pad buffer                             {clock_pad[0]:6.3f} to {clock_pad[1]:6.3f} ns")
    for port, value in sorted(clocks.items()):
        print(f"  RXC {port}: {value['to_buffer']} pips to {value['buffer']}, then the primary clock network, "
              f"which neither nextpnr nor the Trellis data times")
    print(f"  TXD, TX_CTL clock to pad (ODDRX1F)         {launch[0]:6.3f} to {launch[1]:6.3f} ns")
    print(f"  TXC clock to pad (ODDRX1F)                 {clock_out[0]:6.3f} to {clock_out[1]:6.3f} ns")

    failures = []
    # transmit: TXC leaves the PLL's lag after the data, and each edge is judged at the PHY
    period, lag, _ = pll
    transmit_setup = lag + clock_out[0] - launch[1] - assumed["board skew"] - assumed["TsetupR"]
    transmit_hold = period / 2 - lag - (clock_out[1] - launch[0]) - assumed["board skew"] - assumed["TholdR"]
    print(f"  TXC lags the data by {lag:.3f} ns in a {period / 2:.3f} ns bit")
    print("RGMII transmit, at the PHY")
    print(f"  setup margin {transmit_setup:.2f} ns, hold margin {transmit_hold:.2f} ns "
          f"(clock_tx and clock_tx90 insertion taken as equal)")
    if transmit_setup < 0 or transmit_hold < 0:
        failures.append("RGMII transmit margin below zero")

    # receive: the insertion delay of RXC from its pad to the IDDRX1F clock pin is unknown, so the
    # budget gives the range it must fall in
    window_setup = assumed["TsetupT"] - assumed["board skew"]
    window_hold = assumed["TholdT"] - assumed["board skew"]
    earliest = setup + data[1] - window_setup
    latest = window_hold - hold + data[0]
    shift = assumed["receive delay"]
    print("RGMII receive, at the IDDRX1F")
    print(f"  RXC insertion delay from pad to register must lie between {earliest:.2f} and {latest:.2f} ns "
          f"with the PHY's receive delay on, and between {earliest + shift:.2f} and {latest + shift:.2f} ns with it off")
    print(f"  of which the pad buffer takes {clock_pad[0]:.2f} to {clock_pad[1]:.2f} ns, so the global network must "
          f"take {earliest - clock_pad[0]:.2f} to {latest - clock_pad[1]:.2f} ns (on) or "
          f"{earliest + shift - clock_pad[0]:.2f} to {latest + shift - clock_pad[1]:.2f} ns (off)")
    if latest < earliest:
        failures.append("RGMII receive window shorter than setup and hold")
    return failures


def sdram(pins, assumed, pll):
    figures = {"clock": {}, "out": {}, "enable": {}, "in": {}}
    setups, holds = set(), set()
    for channel in range(4):
        prefix = f"sdram{channel}"
        figures["clock"][channel] = span([pins.output_path(f"{prefix}_clock")])
        outputs = [pins.output_path(f"{prefix}_address[{bit}]") for bit in range(13)]
        outputs += [pins.output_path(f"{prefix}_bank[{bit}]") for bit in range(2)]
        outputs += [pins.output_path(f"{prefix}_{name}") for name in ("ras_n", "cas_n", "we_n", "dqm")]
        outputs += [pins.output_path(f"{prefix}_dq[{bit}]") for bit in range(32)]
        figures["out"][channel] = span(outputs)
        figures["enable"][channel] = span([pins.output_path(f"{prefix}_dq[{bit}]", "IOLTO") for bit in range(32)])
        inputs = [pins.input_path(f"{prefix}_dq[{bit}]") for bit in range(32)]
        figures["in"][channel] = span(inputs)
        setups |= {path["setup"] for path in inputs}
        holds |= {path["hold"] for path in inputs}
    if len(setups) != 1 or len(holds) != 1:
        fail("the read data registers differ in setup or hold")
    setup, hold = setups.pop(), holds.pop()
    clock = same_everywhere(figures["clock"], "clock pin clock to pad")
    out = same_everywhere(figures["out"], "output clock to pad")
    enable = same_everywhere(figures["enable"], "output enable clock to pad")
    into = same_everywhere(figures["in"], "DQ pad to register")
    pad_setup = into[1] + setup
    pad_hold = hold - into[0]

    print("SDRAM, FPGA figures (Trellis data, speed grade 8)")
    print(f"  clock pin, clock to pad (ODDRX1F)                   {clock[0]:6.3f} to {clock[1]:6.3f} ns")
    print(f"  address, bank, command, DQM, DQ, clock to pad        {out[0]:6.3f} to {out[1]:6.3f} ns")
    print(f"  DQ output enable, clock to pad                       {enable[0]:6.3f} to {enable[1]:6.3f} ns")
    print(f"  DQ pad to capture register                           {into[0]:6.3f} to {into[1]:6.3f} ns")
    print(f"  DQ setup and hold at the pad                         {pad_setup:6.3f} and {pad_hold:6.3f} ns")

    period, set_phase, phase_step = pll
    error = assumed["phase error"]
    skew = assumed["trace skew"]
    trace = assumed["trace"]

    def margins(phase):
        command_setup = phase + clock[0] - error - out[1] - skew - assumed["tIS"]
        command_hold = period + out[0] - phase - clock[1] - error - skew - assumed["tIH"]
        trip_low = phase + clock[0] + 2 * trace
        trip_high = phase + clock[1] + 2 * trace
        read_setup = 2 * period - assumed["tAC"] - pad_setup - trip_high - error
        read_hold = trip_low - (period + pad_hold - assumed["tOH"]) - error
        return command_setup, command_hold, read_setup, read_hold, trip_low, trip_high

    command_setup, command_hold, read_setup, read_hold, trip_low, trip_high = margins(set_phase)
    print(f"SDRAM at a phase of {set_phase:.4f} ns, clock period {period:.3f} ns")
    print(f"  command and write data at the memory: setup margin {command_setup:.2f} ns, hold margin {command_hold:.2f} ns")
    print(f"  read round trip R {trip_low:.2f} to {trip_high:.2f} ns, window {period + pad_hold - assumed['tOH']:.2f} "
          f"to {2 * period - assumed['tAC'] - pad_setup:.2f} ns")
    print(f"  read capture: setup margin {read_setup:.2f} ns, hold margin {read_hold:.2f} ns")
    drive = set_phase + clock[1] - enable[0]
    print(f"  the FPGA drives DQ {drive:.2f} ns before the memory edge of its WRITE, "
          f"so a WRITE 12 cycles after a READ leaves {2 * period - assumed['tHZ'] - drive:.2f} ns")

    # the phase is one setting for the command and the read paths
    print("SDRAM phase steps")
    best = None
    for step in range(round(period / phase_step)):
        phase = step * phase_step
        values = margins(phase)
        worst = min(values[:4])
        if worst >= 0:
            print(f"  {phase:.4f} ns: command setup {values[0]:.2f}, command hold {values[1]:.2f}, "
                  f"read setup {values[2]:.2f}, read hold {values[3]:.2f}")
        if best is None or worst > best[1]:
            best = (phase, worst)
    print(f"  best step {best[0]:.4f} ns, smallest margin {best[1]:.2f} ns; command setup plus read setup is "
          f"{command_setup + read_setup:.2f} ns at every phase")

    failures = []
    if min(command_setup, command_hold, read_setup, read_hold) < 0:
        failures.append("SDRAM margin below zero at the set phase")
    return failures


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("routed", help="nextpnr --write JSON")
    parser.add_argument("--spec", default=SPEC, help="specification holding the assumed figures")
    parser.add_argument("--trellis", help="Trellis database folder")
    arguments = parser.parse_args()

    sdram_assumed = read_assumed(arguments.spec, "Assumed SDRAM and board figures", SDRAM_SYMBOLS)
    rgmii_assumed = read_assumed(arguments.spec, "Assumed RGMII and board figures", RGMII_SYMBOLS)
    netlist = common.Netlist(arguments.routed)
    trellis = common.Trellis(common.find_trellis(arguments.trellis))
    routes = common.Routes(netlist, trellis)
    pins = Pins(netlist, trellis, routes)

    print(f"netlist: {arguments.routed}")
    transmit_pll = pll_clocks(netlist, "clock_tx", "clock_tx90")
    sdram_pll = pll_clocks(netlist, "clock_sdram", "clock_sdram_phase")
    failures = rgmii(pins, rgmii_assumed, transmit_pll)
    failures += sdram(pins, sdram_assumed, sdram_pll)
    for failure in failures:
        print(f"FAIL: {failure}")
    print(f"I/O budget: {'FAIL' if failures else 'pass'}, {len(failures)} failure(s)")
    sys.exit(1 if failures else 0)


if __name__ == "__main__":
    main()
