# python3 congestion_map.py REPORT NETS BOXES TITLE OUT.svg
# Shares the overflow of a global-route congestion report out over net
# groups, by the registers, macro pins and ports that each net reaches,
# prints the table and draws the overflowed gcells over the floorplan.
import collections
import json
import re
import sys

report, nets_file, boxes_file, title, svg_file = sys.argv[1:6]


def group(sig_type, reached):
    text = ' '.join(reached)
    if sig_type == 'CLOCK' or re.search(r'/(clk_port|rx_wclk)\b|PORT:(clk_core|hclk|rx_wclk)\b', text):
        return 'clock'
    if re.search(r'u_link\d/dq_|u_arb\.', text):
        return 'handoff'
    if re.search(r'u_link\d/(cfg_|evt_irq)', text):
        return 'configuration'
    if re.search(r'scan_(in|out)', text):
        return 'scan'
    if re.search(r'u_export\.|PORT:exp_', text):
        return 'export'
    if re.search(r'u_stat\.', text):
        return 'statistics'
    if re.search(r'u_ctx\.', text):
        return 'context engine'
    if re.search(r'u_ahb\.|PORT:h', text):
        return 'AHB and registers'
    if re.search(r'u_clkgen|rst', text):
        return 'reset'
    return 'other'


groups = {}
for line in open(nets_file):
    fields = line.rstrip('\n').split('\t')
    if len(fields) < 2:
        raise SystemExit(f'congestion_map: unparsed line in {nets_file}: {line!r}')
    groups[fields[0]] = group(fields[1], fields[2].split() if len(fields) > 2 else [])

entries = []
current = None
for line in open(report):
    line = line.strip()
    if line.startswith('violation type'):
        current = {}
    elif line.startswith('srcs'):
        current['nets'] = [source[4:].replace('\\', '') for source in line.split()[1:] if source.startswith('net:')]
    elif line.startswith('comment'):
        current.update({key: int(value) for key, value in re.findall(r'(\w+):(\d+)', line)})
    elif line.startswith('bbox'):
        current['box'] = [float(value) for value in re.findall(r'[\d.]+', line)[:4]]
        if not current.get('nets') or 'overflow' not in current:
            raise SystemExit(f'congestion_map: incomplete entry in {report} before {line!r}')
        entries.append(current)
    elif line:
        raise SystemExit(f'congestion_map: unparsed line in {report}: {line!r}')
if not entries:
    raise SystemExit(f'congestion_map: no overflowed gcell in {report}')

share = collections.Counter()
blocked = collections.Counter()
points = []
for entry in entries:
    for net in entry['nets']:
        if net not in groups:
            raise SystemExit(f'congestion_map: net {net} has no group')
        share[groups[net]] += entry['overflow'] / len(entry['nets'])
        if entry['capacity'] == 0:
            blocked[groups[net]] += entry['overflow'] / len(entry['nets'])
    main = collections.Counter(groups[net] for net in entry['nets']).most_common(1)[0][0]
    points.append((entry['box'][0], entry['box'][1], main))

total = sum(share.values())
print(f'{title}: overflow {total:.0f} in {len(entries)} gcells')
print(f"{'group':20s} {'overflow':>9s} {'share':>6s} {'on blocked gcells':>18s}")
for name, value in share.most_common():
    print(f'{name:20s} {value:9.1f} {100 * value / total:5.1f}% {blocked[name]:18.1f}')

boxes = json.load(open(boxes_file))
scale = 0.25
width, height = boxes['die'][2], boxes['die'][3]
colours = {'export': '#d62728', 'AHB and registers': '#1f77b4', 'clock': '#ff7f0e', 'configuration': '#2ca02c',
           'context engine': '#9467bd', 'other': '#7f7f7f', 'handoff': '#e377c2', 'statistics': '#8c564b',
           'scan': '#17becf', 'reset': '#000000'}


def flip(y):
    return (height - y) * scale + 20


svg = [f'<svg xmlns="http://www.w3.org/2000/svg" width="{width * scale + 200}" height="{height * scale + 40}">',
       '<rect width="100%" height="100%" fill="white"/>',
       f'<rect x="0" y="20" width="{width * scale}" height="{height * scale}" fill="none" stroke="black"/>']
for name, x0, y0, x1, y1 in boxes['macros']:
    label = name.replace('.u_macro', '').split('.')[-1]
    svg.append(f'<rect x="{x0 * scale}" y="{flip(y1)}" width="{(x1 - x0) * scale}" height="{(y1 - y0) * scale}" '
               'fill="#eeeeee" stroke="#555555"/>')
    svg.append(f'<text x="{x0 * scale + 4}" y="{flip(y1) + 12}" font-size="10">{label}</text>')
for name, x0, y0, x1, y1 in boxes['regions']:
    svg.append(f'<rect x="{x0 * scale}" y="{flip(y1)}" width="{(x1 - x0) * scale}" height="{(y1 - y0) * scale}" '
               'fill="none" stroke="#0000aa" stroke-dasharray="4,2"/>')
for x, y, name in points:
    svg.append(f'<rect x="{x * scale}" y="{flip(y + 7.2)}" width="2.5" height="2.5" fill="{colours[name]}"/>')
counts = collections.Counter(name for _, _, name in points)
row = 30
for name, count in counts.most_common():
    svg.append(f'<rect x="{width * scale + 10}" y="{row}" width="10" height="10" fill="{colours[name]}"/>')
    svg.append(f'<text x="{width * scale + 25}" y="{row + 9}" font-size="11">{name} {count}</text>')
    row += 15
svg.append(f'<text x="4" y="14" font-size="12">{title}</text>')
svg.append('</svg>')
with open(svg_file, 'w') as out:
    out.write('\n'.join(svg))
