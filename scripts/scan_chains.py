import argparse
import re
import sys

from cell_models import expression, read_instances, read_liberty


def value(function, inputs):
    return eval(expression(function), {}, dict(inputs)) & 1


def kind_of(cell):
    """Buffer, inverter or scan flop, and whether it inverts."""
    inputs = [pin for pin, data in cell['pins'].items() if data.get('direction') == 'input']
    outputs = [pin for pin, data in cell['pins'].items() if data.get('direction') == 'output']
    if len(outputs) != 1:
        return None
    function = cell['pins'][outputs[0]].get('function', '')

    if not cell['flops'] and len(inputs) == 1:
        low, high = (value(function, {inputs[0]: bit}) for bit in (0, 1))
        if low != high:
            return 'link', inputs[0], high == 0

    flops = cell['flops']
    if len(flops) == 1 and flops[0]['kind'] == 'ff' and {'SI', 'SE', 'D'} <= set(inputs):
        state = flops[0]['states'].split(',')[0].strip()
        shifted = [value(flops[0]['next_state'], {'SE': 1, 'SI': bit, 'D': 0}) for bit in (0, 1)]
        if shifted[0] != shifted[1] and function == state:
            return 'flop', 'SI', shifted[1] == 0
    return None


def main():
    parser = argparse.ArgumentParser(description='Trace the scan chains of a netlist and write their lengths and polarity.')
    parser.add_argument('netlist')
    parser.add_argument('--liberty', nargs='+', required=True)
    arguments = parser.parse_args()

    with open(arguments.netlist) as netlist:
        port = re.search(r'^\s*output\s*\[(\d+):0\]\s*scan_out\s*;', netlist.read(), re.M)
    if port is None:
        sys.exit('scan chains: no scan_out port')
    chains = int(port.group(1)) + 1

    instances = {name: (master, connections) for master, name, connections in read_instances(arguments.netlist)}
    cells = read_liberty(arguments.liberty, {master for master, _ in instances.values()})
    kinds = {name: kind_of(cell) for name, cell in cells.items()}

    # NET DRIVERS
    drivers = {}
    for name, (master, connections) in instances.items():
        cell = cells.get(master)
        if cell is None:
            continue
        for pin, net in connections.items():
            if cell['pins'].get(pin, {}).get('direction') == 'output':
                drivers[net] = name

    scan_flops = {name for name, (master, _) in instances.items() if kinds.get(master) and kinds[master][0] == 'flop'}

    # TRACE
    # Each chain is followed backwards from its output pin, through buffers,
    # inverters and the scan inputs of scan flops, to its input pin.
    errors = []
    owner = {}
    lengths = []
    inversions = []
    for chain in range(chains):
        net = f'scan_out[{chain}]'
        length = 0
        inverted = False
        visited = set()
        while net != f'scan_in[{chain}]':
            name = drivers.get(net)
            if name is None:
                errors.append(f'chain {chain}: net {net} has no cell driver')
                break
            if name in visited:
                errors.append(f'chain {chain}: loop at {name}')
                break
            visited.add(name)

            master, connections = instances[name]
            kind = kinds.get(master)
            if kind is None:
                errors.append(f'chain {chain}: {name} ({master}) drives {net}, and is no buffer, inverter or scan flop')
                break
            role, input_pin, inverts = kind
            inverted ^= inverts
            if role == 'flop':
                length += 1
                if name in owner:
                    errors.append(f'chain {chain}: {name} is on chain {owner[name]} too')
                owner[name] = chain
            net = connections.get(input_pin)
            if not net:
                errors.append(f'chain {chain}: {name} has no net on {input_pin}')
                break
        lengths.append(length)
        inversions.append(int(inverted))

    # COVERAGE AND BALANCE
    left_off = scan_flops - set(owner)
    if left_off:
        errors.append(f'{len(left_off)} scan flops on no chain, such as {sorted(left_off)[0]}')
    if max(lengths) - min(lengths) > 1:
        errors.append(f'chains unbalanced: {min(lengths)} to {max(lengths)} flops')

    for chain in range(chains):
        print(f'+length{chain}={lengths[chain]} +invert{chain}={inversions[chain]}')
    for error in errors:
        print(f'scan chains: {error}', file=sys.stderr)
    print(f'scan chains: {len(scan_flops)} scan flops, chains of {min(lengths)} to {max(lengths)}', file=sys.stderr)
    sys.exit(1 if errors else 0)


if __name__ == '__main__':
    main()
