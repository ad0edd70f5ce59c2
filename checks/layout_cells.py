# Cells of each level's layout, from DEF and LEF

import gzip
import re


class LayoutError(Exception):
    pass


MACRO_CLASSES = ('BLOCK', 'PAD', 'RING', 'COVER')
PHYSICAL_CLASSES = ('CORE WELLTAP', 'CORE SPACER', 'CORE ANTENNACELL', 'ENDCAP')


# Kind ('macro', 'physical' or 'cell') and area in um2 of every master
def read_lefs(paths):
    masters = {}
    for path in paths:
        opener = gzip.open if path.endswith('.gz') else open
        try:
            handle = opener(path, 'rt')
        except OSError as error:
            raise LayoutError(f'cannot read {path}: {error.strerror}')
        with handle:
            name = None
            kind = None
            size = None
            for line in handle:
                words = line.replace(';', ' ').split()
                if not words:
                    continue
                if words[0] == 'MACRO' and len(words) >= 2:
                    name, kind, size = words[1], None, None
                elif name and words[0] == 'CLASS':
                    text = ' '.join(words[1:])
                    if text.startswith(MACRO_CLASSES):
                        kind = 'macro'
                    elif text.startswith(PHYSICAL_CLASSES):
                        kind = 'physical'
                    else:
                        kind = 'cell'
                elif name and words[0] == 'SIZE' and len(words) >= 4 and words[2] == 'BY':
                    size = float(words[1]) * float(words[3])
                elif name and words[:2] == ['END', name]:
                    if kind is None or size is None:
                        raise LayoutError(f'{path}: {name} has no CLASS or SIZE')
                    masters[name] = (kind, size)
                    name = None
    if not masters:
        raise LayoutError('no LEF macro was read')
    return masters


def unescape(name):
    return name.replace('\\', '')


# Design name and (instance, master) pairs of the COMPONENTS section
def read_def(path):
    try:
        handle = open(path)
    except OSError as error:
        raise LayoutError(f'cannot read {path}: {error.strerror}')
    design = None
    declared = None
    components = []
    inside = False
    statement = ''
    with handle:
        for line in handle:
            stripped = line.strip()
            if not inside:
                match = re.match(r'DESIGN\s+(\S+)\s*;', stripped)
                if match:
                    design = match.group(1)
                match = re.match(r'COMPONENTS\s+(\d+)\s*;', stripped)
                if match:
                    declared = int(match.group(1))
                    inside = True
                continue
            if stripped.startswith('END COMPONENTS'):
                break
            statement += ' ' + stripped
            if not stripped.endswith(';'):
                continue
            words = statement.split()
            statement = ''
            if len(words) < 3 or words[0] != '-':
                raise LayoutError(f'{path}: cannot read the component "{" ".join(words)}"')
            components.append((unescape(words[1]), words[2]))
    if design is None or declared is None:
        raise LayoutError(f'{path}: no DESIGN or COMPONENTS section')
    if len(components) != declared:
        raise LayoutError(f'{path}: {len(components)} components read, {declared} declared')
    return design, components


# Each level's components, with the number of its copies in the block. A level
# whose design is a master in another level counts once for each instance there,
# and exactly one level, the top, is in no other.
def read_levels(def_paths, lef_paths, expected_copies):
    masters = read_lefs(lef_paths)
    levels = {}
    for path in def_paths:
        design, components = read_def(path)
        if design in levels:
            raise LayoutError(f'{design} is given twice')
        unknown = sorted({master for _, master in components if master not in masters})
        if unknown:
            raise LayoutError(f'{path}: no LEF for {", ".join(unknown[:5])}')
        levels[design] = {'path': path, 'components': components}

    parents = {design: {} for design in levels}
    for design, level in levels.items():
        for _, master in level['components']:
            if master in levels:
                parents[master][design] = parents[master].get(design, 0) + 1
    tops = [design for design in levels if not parents[design]]
    if len(tops) != 1:
        raise LayoutError(f'expected one top among {", ".join(levels)}, found {len(tops)}')

    def copies(design, seen=()):
        if design in seen:
            raise LayoutError(f'{design} holds itself')
        if not parents[design]:
            return 1
        return sum(count * copies(parent, seen + (design,)) for parent, count in parents[design].items())

    for design, level in levels.items():
        level['copies'] = copies(design)
        level['parents'] = parents[design]
    for design, count in expected_copies.items():
        if design not in levels:
            raise LayoutError(f'no DEF of {design} is given')
        if levels[design]['copies'] != count:
            raise LayoutError(f'{design} has {levels[design]["copies"]} copies in the block, not {count}')
    return levels, masters, tops[0]


def copies_argument(text):
    name, _, count = text.partition('=')
    if not name or not count.isdigit():
        raise ValueError(text)
    return name, int(count)


def copies_text(design, level):
    if not level['parents']:
        return 'top'
    where = ', '.join(f'{count} in {parent}' for parent, count in level['parents'].items())
    if len(level['parents']) == 1:
        return f'{where}'
    return f'{level["copies"]} copies: {where}'
