// Controller call trace
#pragma once

#include <cstdio>
#include <string>

#include "loop.h"

namespace txlc::loop {

// Writes one text line per call, for testbenches that replay or compare the calls
class TraceWriter : public Observer {
public:
    explicit TraceWriter(const std::string& path);
    ~TraceWriter() override;
    TraceWriter(const TraceWriter&) = delete;
    TraceWriter& operator=(const TraceWriter&) = delete;
    bool good() const { return file_ != nullptr; }
    void call(const Call& call) override;

private:
    std::FILE* file_ = nullptr;
};

}  // namespace txlc::loop
