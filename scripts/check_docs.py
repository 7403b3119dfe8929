#!/usr/bin/env python3
"""Parse each reStructuredText document and fail on any docutils warning or error."""

import io
import sys

import docutils.core
import docutils.utils


def check(path):
    stream = io.StringIO()
    with open(path, encoding="utf-8") as handle:
        text = handle.read()
    settings = {"warning_stream": stream, "report_level": docutils.utils.Reporter.WARNING_LEVEL,
                "halt_level": docutils.utils.Reporter.SEVERE_LEVEL + 1}
    docutils.core.publish_doctree(text, source_path=path, settings_overrides=settings)
    return stream.getvalue().strip()


def main(paths):
    if not paths:
        print("no documents given")
        return 1
    failed = 0
    for path in paths:
        messages = check(path)
        if messages:
            print(messages)
            failed += 1
    print(f"{len(paths) - failed} passed, {failed} failed")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main(sys.argv[1:]))
