#!/bin/bash
# The rebuilt base against a release's checksums.
# usage: check_base.sh LIST BUILD
# LIST holds 'SHA256  PATH' lines (sha256sum's format, '#' comments), PATH counting from BUILD. Each
# file must exist and have its sum: a line 'PASS: PATH SHA256' for each, or 'FAIL: PATH ...' naming the
# file that is missing or differs. Exit 0 only when every listed file matches and the list names one
# file at least.
set -u
list=$1
build=$2
count=0
failed=0
while read -r sum path; do
  case $sum in ''|'#'*) continue ;; esac
  count=$((count + 1))
  if [ ! -f "$build/$path" ]; then
    echo "FAIL: $path is missing from $build"
    failed=1
    continue
  fi
  got=$(sha256sum < "$build/$path" | cut -d' ' -f1)
  if [ "$got" = "$sum" ]; then
    echo "PASS: $path $sum"
  else
    echo "FAIL: $path differs from the release: $got, release $sum"
    failed=1
  fi
done < "$list"
if [ "$count" -eq 0 ]; then
  echo "FAIL: $list lists no file"
  exit 1
fi
if [ "$failed" -ne 0 ]; then
  echo "FAIL: the base in $build is not the release of $list"
  exit 1
fi
echo "base check: all $count files equal the release ($list)"
