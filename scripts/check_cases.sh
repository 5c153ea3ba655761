#!/usr/bin/env bash
set -euo pipefail
cd "$(dirname "$0")/.."

listing() {
    (cd tests/cases && find . -type f -print0 | sort -z | xargs -0 sha256sum)
}

before=$(listing)
python3 model/gen_cases.py > /dev/null
after=$(listing)
if [[ "$before" != "$after" ]]; then
    diff <(echo "$before") <(echo "$after") | head -20
    echo "cases: tests/cases differs from the generator's output"
    exit 1
fi
echo "cases: $(echo "$after" | wc -l) files equal the generator's output"
