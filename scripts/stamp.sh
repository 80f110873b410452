#!/bin/sh
# Usage: stamp.sh STAMP FILE...
# STAMP is rewritten only when the digest of the files changes, so that make
# sees a newer date only after a real change of content.
stamp=$1
shift
mkdir -p "$(dirname "$stamp")"
digest=$(sha256sum "$@" | sha256sum | cut -d' ' -f1) || exit 1
if [ -f "$stamp" ] && [ "$(cat "$stamp")" = "$digest" ]; then
  exit 0
fi
echo "$digest" > "$stamp"
