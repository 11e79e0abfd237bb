s/        fetched <= due_now & response_ready;/        fetched <= due_now \& response_ready;\n      end else begin\n        fetched <= ~fetched;/
