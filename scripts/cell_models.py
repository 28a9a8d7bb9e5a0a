import argparse
import gzip
import re
import sys

INSTANCE = re.compile(r'^\s*([A-Za-z]\w*)\s+(\\\S+|[A-Za-z_]\w*)\s*\((.*?)\);', re.M | re.S)
CONNECTION = re.compile(r'\.(\w+)\(\s*([^()]*?)\s*\)')
GROUP = re.compile(r'^\s*(\w+)\s*\(([^)]*)\)\s*\{')
ATTRIBUTE = re.compile(r'^\s*(\w+)\s*:\s*"?([^";]*)"?\s*;')


def read_instances(path):
    with open(path) as netlist:
        text = netlist.read()
    body = text[text.index(');') + 2:]
    for master, name, connections in INSTANCE.findall(body):
        if master in ('module', 'input', 'output', 'wire', 'inout'):
            continue
        yield master, name.strip(), dict(CONNECTION.findall(connections))


def read_liberty(paths, wanted):
    """Pins, functions and flop groups of the wanted cells."""
    cells = {}
    for path in paths:
        opener = gzip.open if path.endswith('.gz') else open
        stack = []
        with opener(path, 'rt') as liberty:
            for line in liberty:
                inside = len(stack) == 3 and stack[1][1] in cells
                if not inside and '{' not in line and '}' not in line:
                    continue
                group = GROUP.match(line)
                if group:
                    kind, name = group.group(1), group.group(2).strip().strip('"')
                    stack.append((kind, name))
                    if kind == 'cell' and name in wanted:
                        cells[name] = {'pins': {}, 'flops': []}
                    if len(stack) == 3 and stack[1][1] in cells:
                        cell = cells[stack[1][1]]
                        if kind == 'pin':
                            cell['pins'][name] = {}
                        elif kind in ('ff', 'latch', 'statetable'):
                            cell['flops'].append({'kind': kind, 'states': name})
                attribute = ATTRIBUTE.match(line)
                if attribute and not group and inside:
                    cell = cells[stack[1][1]]
                    key, value = attribute.groups()
                    if stack[2][0] == 'pin':
                        cell['pins'][stack[2][1]][key] = value.strip()
                    elif stack[2][0] in ('ff', 'latch', 'statetable'):
                        cell['flops'][-1][key] = value.strip()

                # Closing braces may follow a quoted table on the same line.
                rest = re.sub(r'"[^"]*"', '', line[group.end():] if group else line)
                for _ in range(rest.split('"')[-1].count('}')):
                    stack.pop()
    return cells


def expression(function):
    """Liberty Boolean function as a Verilog expression."""
    tokens = re.findall(r"[A-Za-z_]\w*|[01]|[!'*&+|^()]", function)
    position = 0

    def peek():
        return tokens[position] if position < len(tokens) else None

    def take():
        nonlocal position
        position += 1
        return tokens[position - 1]

    def parse_or():
        terms = [parse_xor()]
        while peek() in ('+', '|'):
            take()
            terms.append(parse_xor())
        return terms[0] if len(terms) == 1 else '(' + ' | '.join(terms) + ')'

    def parse_xor():
        terms = [parse_and()]
        while peek() == '^':
            take()
            terms.append(parse_and())
        return terms[0] if len(terms) == 1 else '(' + ' ^ '.join(terms) + ')'

    # A space between two operands is an AND in Liberty.
    def parse_and():
        terms = [parse_not()]
        while peek() in ('*', '&') or (peek() is not None and peek() not in ('+', '|', '^', ')', "'")):
            if peek() in ('*', '&'):
                take()
            terms.append(parse_not())
        return terms[0] if len(terms) == 1 else '(' + ' & '.join(terms) + ')'

    def parse_not():
        if peek() == '!':
            take()
            return '~' + parse_not()
        term = parse_atom()
        while peek() == "'":
            take()
            term = '~' + term
        return term

    def parse_atom():
        token = take()
        if token == '(':
            inner = parse_or()
            if take() != ')':
                raise ValueError(function)
            return inner
        if token in ('0', '1'):
            return "1'b" + token
        if not re.match(r'[A-Za-z_]', token):
            raise ValueError(function)
        return token

    result = parse_or()
    if peek() is not None:
        raise ValueError(function)
    return result


def model(name, cell):
    inputs = sorted(pin for pin, data in cell['pins'].items() if data.get('direction') == 'input')
    outputs = sorted(pin for pin, data in cell['pins'].items() if data.get('direction') == 'output')
    ports = [f'  input  wire {pin}' for pin in inputs] + [f'  output wire {pin}' for pin in outputs]
    lines = [f'module {name} (', ',\n'.join(ports), ');']

    for flop in cell['flops']:
        if flop['kind'] != 'ff' or 'clear' in flop or 'preset' in flop:
            raise SystemExit(f'cell models: {name} has a {flop["kind"]} that is not modelled here')
        state, inverse = [part.strip() for part in flop['states'].split(',')]
        clock = flop['clocked_on']
        edge = f'negedge {clock[1:]}' if clock.startswith('!') else f'posedge {clock}'
        lines.append(f'  reg {state};')
        functions = [data.get('function', '') for data in cell['pins'].values()] + [flop['next_state']]
        if any(re.search(rf'\b{inverse}\b', function) for function in functions):
            lines.append(f'  wire {inverse} = ~{state};')
        lines.append(f'  always @({edge}) {state} <= {expression(flop["next_state"])};')

    for pin in outputs:
        function = cell['pins'][pin].get('function')
        if function is None:
            raise SystemExit(f'cell models: {name}.{pin} has no function')
        lines.append(f'  assign {pin} = {expression(function)};')
    lines.append('endmodule\n')
    return '\n'.join(lines)


def main():
    parser = argparse.ArgumentParser(description='Behavioural models of the cells that a netlist uses.')
    parser.add_argument('netlist')
    parser.add_argument('output')
    parser.add_argument('--liberty', nargs='+', required=True)
    parser.add_argument('--given', nargs='*', default=[], help='model files that already define some cells')
    arguments = parser.parse_args()

    given = set()
    for path in arguments.given:
        with open(path) as source:
            given.update(re.findall(r'^\s*module\s+(\w+)', source.read(), re.M))

    used = {}
    for master, _, connections in read_instances(arguments.netlist):
        used[master] = used.get(master, False) or bool(connections)
    wanted = set(used) - given
    cells = read_liberty(arguments.liberty, wanted)

    # Tap cells have no Liberty view and no pins.
    models = []
    for name in sorted(wanted):
        if name in cells:
            models.append(model(name, cells[name]))
        elif not used[name]:
            models.append(f'module {name} ();\nendmodule\n')
        else:
            sys.exit(f'cell models: no Liberty view of {name}')

    with open(arguments.output, 'w') as output:
        output.write('\n'.join(models))
    print(f'cell models: {len(models)} cells written, {len(given & set(used))} given')


if __name__ == '__main__':
    main()
