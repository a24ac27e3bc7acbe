import argparse
import re
import sys

INSTANCE = re.compile(r"^ (\w+) (\\\S+ |\S+) *\((.*?)\);", re.M | re.S)
OUTPUT_PINS = ("Y", "QN", "Q", "GCLK")


def connection(block, pin):
    return re.search(r"\.%s\(([^()]*)\)" % pin, block)


def net_of(block, pin):
    match = connection(block, pin)
    return match.group(1).strip() if match else None


def replace_pin(text, instance, pin, net):
    start, end = instance.span(3)
    block = instance.group(3)
    match = connection(block, pin)
    if match is None:
        sys.exit(f"scan_faults: {instance.group(2).strip()} has no pin {pin}")
    block = block[:match.start(1)] + net + block[match.end(1):]
    return text[:start] + block + text[end:], match.group(1)


parser = argparse.ArgumentParser()
parser.add_argument("fault", choices=("swap", "break", "unknown"))
parser.add_argument("netlist")
parser.add_argument("out")
parser.add_argument("--flops", type=int, nargs="+", default=[])
parser.add_argument("--port")
arguments = parser.parse_args()

text = open(arguments.netlist).read()
instances = list(INSTANCE.finditer(text))
flops = [instance for instance in instances if instance.group(1).startswith("SDFH")]

# edits go from the end of the file back, so earlier spans stay valid
if arguments.fault == "swap":
    first, second = sorted(arguments.flops)
    first_net = connection(flops[first].group(3), "SI").group(1)
    second_net = connection(flops[second].group(3), "SI").group(1)
    text, _ = replace_pin(text, flops[second], "SI", first_net)
    text, _ = replace_pin(text, flops[first], "SI", second_net)
    print(f"scan input of {flops[first].group(2).strip()} ({first_net}) and "
          f"{flops[second].group(2).strip()} ({second_net}) exchanged")

elif arguments.fault == "break":
    flop = flops[arguments.flops[0]]
    text, net = replace_pin(text, flop, "SI", "1'bz")
    print(f"scan input of {flop.group(2).strip()} ({net}) left open")

else:
    drivers = [instance for instance in instances
               if arguments.port in [net_of(instance.group(3), pin) for pin in OUTPUT_PINS]]
    if len(drivers) != 1:
        sys.exit(f"scan_faults: {len(drivers)} drivers of {arguments.port}")
    driver = drivers[0]
    for pin in reversed(re.findall(r"\.(\w+)\(", driver.group(3))):
        if pin not in OUTPUT_PINS:
            text, _ = replace_pin(text, driver, pin, "1'bx")
            driver = INSTANCE.search(text, driver.start())
    print(f"inputs of {driver.group(2).strip()} ({driver.group(1)}), the driver of {arguments.port}, set to x")

with open(arguments.out, "w") as out:
    out.write(f"// written by scripts/scan_faults.py ({arguments.fault}) from {arguments.netlist}\n")
    out.write(text)
