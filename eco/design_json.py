#!/usr/bin/env python3
"""Writes revision B's design.json for the sign-off command, with the copy's paths seen from the project's root."""

import json
import os
import sys

COPIED = ('rtl', 'model', 'tb', 'tests')


def moved(path, copy):
    """A path into the copied folders, prefixed with the copy's place; any other path as it is."""
    if path.split('/', 1)[0] in COPIED:
        return copy + '/' + path
    return path


def moved_plusargs(words, copy):
    result = []
    for word in words.split():
        if '=' in word:
            key, value = word.split('=', 1)
            word = key + '=' + moved(value, copy)
        result.append(word)
    return ' '.join(result)


def main():
    copy = sys.argv[1].rstrip('/')
    with open(os.path.join(copy, 'design.json')) as handle:
        design = json.load(handle)

    design['files'] = [moved(path, copy) for path in design['files']]
    design['inc'] = [moved(path, copy) for path in design['inc']]
    design['model'] = moved(design['model'], copy)

    # Runs keep their short names, +test=NAME, although their plusargs now carry the copy's folders.
    bench = design['bench']
    for key in ('files', 'inc', 'data'):
        bench[key] = [moved(path, copy) for path in bench[key]]
    bench['plusargs'] = {words.split()[0][1:]: moved_plusargs(words, copy) for words in bench['plusargs']}

    json.dump(design, sys.stdout, indent=2)
    sys.stdout.write('\n')
    return 0


if __name__ == '__main__':
    sys.exit(main())
