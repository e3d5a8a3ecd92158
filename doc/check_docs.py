#!/usr/bin/env python3
# Documentation check

import argparse
import sys

try:
    import docutils
    import docutils.core
    from docutils.readers import standalone
except ImportError:
    sys.exit("check_docs: docutils is not installed for this python3")

# Warnings and worse fail the check, as they do at docutils' report level 2
FAILING_LEVEL = 2

# Leave out highlighting, since without Pygments every code block that names a language warns. Ignore any
# docutils.conf, so the verdict does not depend on the machine.
SETTINGS = {
    "report_level": 5,
    "halt_level": 5,
    "syntax_highlight": "none",
    "_disable_config": True,
}


class Reader(standalone.Reader):
    def __init__(self, messages):
        super().__init__()
        self.messages = messages

    # Keep every message of the parser and the transforms, whatever the report level
    def new_document(self):
        document = super().new_document()
        document.reporter.attach_observer(self.messages.append)
        return document


def check(path):
    with open(path, encoding="utf-8") as source:
        text = source.read()
    messages = []
    docutils.core.publish_doctree(text, source_path=path, reader=Reader(messages), settings_overrides=SETTINGS)
    problems = []
    for message in messages:
        if message["level"] < FAILING_LEVEL:
            continue
        line = message.get("line", "?")
        summary = message.children[0].astext() if message.children else message.astext()
        summary = " ".join(summary.split())
        problems.append(f"{message.get('source', path)}:{line}: {message['type']}: {summary}")
    return problems


def main():
    parser = argparse.ArgumentParser(description="Parse reStructuredText files and fail on any warning or error")
    parser.add_argument("files", nargs="*", help="reStructuredText files")
    arguments = parser.parse_args()
    if not arguments.files:
        sys.exit("check_docs: no file to check")

    print(f"check_docs: docutils {docutils.__version__}, {len(arguments.files)} files", flush=True)
    failed = 0
    for path in arguments.files:
        problems = check(path)
        for problem in problems:
            print(problem, flush=True)
        print(f"check_docs: {path} {'FAIL' if problems else 'pass'}", flush=True)
        failed += bool(problems)

    if failed:
        sys.exit(f"check_docs: {failed} of {len(arguments.files)} files have warnings or errors")
    print("check_docs: every file parses without a warning", flush=True)


if __name__ == "__main__":
    main()
